# Flat timing of beq_slice with its eight partitions, one mode and one corner a session (run in sta)
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc stop {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# Runs a read quietly and stops on an error or on any warning, so that nothing is half read.
proc read_clean {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  set complaints [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {$failed} {
    lappend complaints $error
  }
  if {[llength $complaints]} {
    puts [join [lrange $complaints 0 19] \n]
    stop "$what: [llength $complaints] warnings or errors"
  }
}

proc load_count {driver} {
  set count 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && [$pin is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

proc report_slack {label side} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {$worst > 1e30} {
    fail "$label: no constrained path"
    return
  }
  puts [format "%-6s WNS %8.1f ps  TNS %10.1f ps" $label $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $label $worst]
  }
}

# Inputs
foreach variable {FLAT_MODE FLAT_CORNER FLAT_SLICE_NETLIST FLAT_PART_NETLIST FLAT_SDC PLATFORM_LIB_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  stop "mode $mode or corner $corner unknown"
}
# Timing without parasitics serves only while no level is routed, and only when asked for by name.
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
if {$parasitics ni {spef none}} {
  stop "FLAT_PARASITICS is $parasitics, not spef or none"
}
set inputs [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_SDC)]
if {$parasitics eq "spef"} {
  foreach variable {FLAT_SLICE_SPEF FLAT_PART_SPEF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      stop "$variable is not set"
    }
    lappend inputs $::env($variable)
  }
  if {![info exists ::env(FLAT_WORK)] || ![file writable $::env(FLAT_WORK)]} {
    stop "FLAT_WORK is not a writable folder"
  }
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# Libraries of the corner
# The weight bank has a typical view only, which serves both corners under the derate below.
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT SLVT} {
  foreach library [glob -nocomplain $::env(PLATFORM_LIB_DIR)/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_*.lib*] {
    if {![string match *FAKE* $library]} {
      lappend libraries $library
    }
  }
}
if {[llength $libraries] != 10} {
  stop "[llength $libraries] cell libraries for $corner_tag, not 10 (five groups, LVT and SLVT)"
}
lappend libraries $::env(PLATFORM_LIB_DIR)/fakeram_256x64.lib
# The ASAP7 libraries carry timing groups on output ports, which the reader drops with warning 1212.
suppress_msg 1212
foreach library $libraries {
  read_clean "Liberty [file tail $library]" [list read_liberty $library]
}

# Netlists
read_clean "netlist $::env(FLAT_SLICE_NETLIST)" [list read_verilog $::env(FLAT_SLICE_NETLIST)]
read_clean "netlist $::env(FLAT_PART_NETLIST)" [list read_verilog $::env(FLAT_PART_NETLIST)]
read_clean "link" {link_design -no_black_boxes beq_slice}
set partitions [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == beq_part"] {get_full_name $cell}]]
set expected [lmap index {0 1 2 3 4 5 6 7} {string cat "g_part\[$index\].u_part"}]
if {$partitions ne $expected} {
  stop "partitions [join $partitions], not [join $expected]"
}
puts "Linked beq_slice with [llength $partitions] copies of beq_part"

# Parasitics
# The timer keeps one parasitic network for each net of the flat netlist, and the last SPEF read for any of its
# segments replaces the others, so a net that crosses a partition boundary would keep only one level's wire. The
# partitions' SPEF is therefore read first, and then the top's, joined with the partition nets at each partition pin.
if {$parasitics eq "spef"} {
  foreach partition $partitions {
    read_clean "SPEF $::env(FLAT_PART_SPEF) at $partition" [list read_spef -path $partition $::env(FLAT_PART_SPEF)]
  }
  set joined_spef $::env(FLAT_WORK)/beq_slice_joined_${mode}_${corner}_[pid].spef
  set spef_instances [lmap partition $partitions {string map {\[ \\[ \] \\]} $partition}]
  if {[catch {exec $python [file dirname [info script]]/flat_spef.py $::env(FLAT_SLICE_SPEF) $::env(FLAT_PART_SPEF) \
        $joined_spef {*}$spef_instances} joining]} {
    puts $joining
    stop "the top's SPEF could not be joined with the partition's"
  }
  puts $joining
  read_clean "SPEF $joined_spef" [list read_spef $joined_spef]

  # A driver with loads and no parasitics, or with some loads left out, fails. Unloaded drivers (clock-tree dummy
  # loads, unread input ports) have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set unannotated {}
  set partial {}
  set section ""
  foreach line $annotation {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind]} {
      set section [expr {$kind eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
      } else {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
          stop "annotation report names $name, which is no pin"
        }
        if {[load_count $pin]} {
          lappend unannotated $name
        }
      }
    } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
      continue
    } else {
      stop "annotation report line not understood: $line"
    }
  }
  if {[llength $unannotated] || [llength $partial]} {
    puts "Unannotated drivers with loads: [lrange $unannotated 0 9]"
    puts "Partly annotated drivers: [lrange $partial 0 9]"
    stop "[llength $unannotated] loaded drivers without parasitics, [llength $partial] partly annotated"
  }
  puts "Parasitics: [file tail $::env(FLAT_SLICE_SPEF)] at the top, [file tail $::env(FLAT_PART_SPEF)] at each partition"
} else {
  puts "Parasitics: none (FLAT_PARASITICS=none), wires count as zero"
}

# Clock gates in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every register behind a clock gate
# unclocked in shift. We hold SE at 0 on the gates alone instead, so that the clock passes with the gate's own delay,
# and take off the enable checks that this would bring, since the enable is ignored while SE is 1. The timer warns
# (1521) that SE differs from the value that scan_en propagates, which is intended here. This comes before the SDC,
# whose port delays count from the mean arrival of the clock's registers: taken with the gated registers unclocked,
# cfg_clk's mean fell from a packet FIFO entry (about 127 ps at FF) to 50.6 ps, and every config input looked 76 ps
# early to the FIFO it feeds.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA $gates
  puts "Shift: SE held at 0 on [llength $gates] clock gates"
}

# Constraints of the top for the mode
# The top's SDC names no weight bank, so the bank's 10% derate of the partition's own SDC is applied here.
set ::clock_tree_built 1
read_clean "SDC $::env(FLAT_SDC)" [list read_sdc $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

set banks [get_lib_cells -quiet */fakeram_256x64]
if {[llength $banks] != 1} {
  stop "weight bank Liberty cell not found"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks
# A load set after the SPEF is timed wrongly until the SPEF is read again, so the top's is read once more.
if {$parasitics eq "spef"} {
  read_clean "SPEF $joined_spef, again" [list read_spef $joined_spef]
}
puts "Mode $mode, corner $corner ($corner_tag), SDC [file tail $::env(FLAT_SDC)], clocks propagated"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "Port delays of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# Unconstrained endpoints and other holes in the constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set holes [string trim [sta::redirect_string_end]]
if {$holes ne ""} {
  puts [join [lrange [split $holes \n] 0 29] \n]
  fail "check_setup is not clean"
}

# Totals
report_slack setup max
report_slack hold min

# Failing endpoints by unit
foreach side {max min} {
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first / $endpoint] < 0 ? "ports" : [lindex [split $endpoint /] 0]}]
    dict lappend failing $unit [get_property $path slack]
  }
  puts "Failing [dict get {max setup min hold} $side] endpoints by unit (count, worst slack in ps)"
  dict for {unit slacks} $failing {
    puts [format "  %-24s %6d %8.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
  }
}

# Paths across the partition boundaries
# The partition ports are hierarchical pins in the flat netlist. Clock pins carry no data path.
set into {}
set out_of {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if {[string match */core_clk [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
}
foreach {label pins} [list "into the partitions" $into "out of the partitions" $out_of] {
  foreach side {max min} {
    puts "\n== Worst [dict get {max setup min hold} $side] paths $label"
    report_checks -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $side -through $pins -fields {slew cap fanout} -digits 1
  }
}

# Worst paths of the whole slice
foreach side {max min} {
  puts "\n== Worst [dict get {max setup min hold} $side] paths"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -group_path_count 2 -fields {slew cap fanout} -digits 1
}

if {$parasitics eq "spef"} {
  file delete $joined_spef
}
if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner: [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "flat_timing: PASS $mode $corner"
