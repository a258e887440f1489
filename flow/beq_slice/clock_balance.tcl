# Balance of the branches behind the split
# Three steps, each by delay buffers at a clock input: the free registers' root against the clock gates' root, then
# each clock gate and free leaf against the latest group, then the top's registers against the partitions'. A
# partition's registers are clocked at its clock pin plus the internal latency that its slow view gives as the min
# and max clock tree path arcs, and the middle of that range is the target. Arrivals are late ones (the slow corner
# gives the latest), on the tree as built, with wires estimated from placement.
set block [ord::get_db_block]

# Internal latency of the partition, from its slow view
set view ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *beq_part* [file tail $library]]} {
    set view $library
  }
}
set text [read [set channel [open $view]]]
close $channel
foreach side {min max} {
  if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
        $text -> internal($side)]} {
    utl::error FLW 978 "$view has no ${side}_clock_tree_path arc on its clock pin."
  }
}
set ::partition_internal [expr {($internal(min) + $internal(max)) / 2}]

# Clock pins of core_clk by group: partitions, free registers and registers behind a clock gate
proc behind_gate {pin} {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return 0
}
set ::clock_groups [dict create partitions {} free {} gated {}]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "beq_part"} {
    dict lappend ::clock_groups partitions $pin
  } elseif {[string match ICG* [$master getName]]} {
    continue
  } elseif {[behind_gate $iterm]} {
    dict lappend ::clock_groups gated $pin
  } else {
    dict lappend ::clock_groups free $pin
  }
}
dict for {group pins} $::clock_groups {
  if {![llength $pins]} {
    utl::error FLW 979 "No $group clock pins found on core_clk."
  }
}

proc mean_arrival {groups} {
  set sum 0.0
  set count 0
  foreach group $groups {
    foreach pin [dict get $::clock_groups $group] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
proc gated_minus_free {} {
  return [expr {[mean_arrival gated] - [mean_arrival free]}]
}
proc top_minus_partitions {} {
  return [expr {[mean_arrival {free gated}] - [mean_arrival partitions] - $::partition_internal}]
}

# One more delay buffer at the clock input of an instance: a root buffer, a leaf buffer or a clock gate
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst getFirstInput]
}
proc add_delay {inst index} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set feed [$input getNet]
  set name "[$inst getName]_delay_$index"
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  # A Verilog module has one namespace for cells and wires, so the buffer's output net needs a name of its own.
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$delay findITerm Y] connect $net
  [$delay findITerm A] connect $feed
  lassign [$inst getLocation] x y
  $delay setLocation [expr {$x - [$block getDbUnitsPerMicron]}] $y
  $delay setPlacementStatus PLACED
  return $delay
}
proc remove_delay {inst delay} {
  set input [clock_input $inst]
  set net [$input getNet]
  set feed [[$delay findITerm A] getNet]
  odb::dbInst_destroy $delay
  $input disconnect
  odb::dbNet_destroy $net
  $input connect $feed
}

# Delays one branch, the first if the difference is positive and the second if not, until the difference is less
# than half a step
proc balance {measure positive negative} {
  set difference [$measure]
  set branch [expr {$difference > 0 ? $positive : $negative}]
  set root [[ord::get_db_block] findInst ${branch}_buffer]
  set added 0
  while {$added < 40} {
    set delay [add_delay $root $added]
    estimate_parasitics -placement
    set next [$measure]
    if {abs($next) >= abs($difference)} {
      remove_delay $root $delay
      estimate_parasitics -placement
      break
    }
    incr added
    set step [expr {abs($next - $difference)}]
    set difference $next
    if {abs($difference) < $step / 2} {
      break
    }
  }
  utl::info FLW 980 [format "%d delay buffers at %s: %s now %+.1f ps" $added $branch $measure $difference]
}

# Free registers against gated registers
utl::info FLW 981 [format "Partition internal latency %.1f to %.1f ps; before balance, gated minus free %+.1f ps,\
  top registers minus partition registers %+.1f ps" $internal(min) $internal(max) [gated_minus_free] \
  [top_minus_partitions]]
balance gated_minus_free clock_registers clock_gates

# Clock gates and free leaves
# What is left is the spread between groups of registers: the gated subtrees differ in depth (an egress slot's gate
# drives its 24 registers itself, a ring slot's gate a buffered tree of 64), and the builder's free leaves differ
# too. Within one gate's group the registers lie within a few ps. Each clock gate, and each leaf cell that drives
# free registers, gets delay buffers at its clock input for the time by which the mean arrival of its registers is
# earlier than that of the latest group.
proc group_means {} {
  set groups [dict create]
  foreach pin [dict get $::clock_groups gated] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {![string match ICG* [[[set driver [[$net getFirstOutput] getInst]] getMaster] getName]]} {
      set net [[$driver getFirstInput] getNet]
    }
    dict lappend groups $driver $pin
  }
  foreach pin [dict get $::clock_groups free] {
    dict lappend groups [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] $pin
  }
  set means [dict create]
  dict for {driver pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $driver [expr {$sum / [llength $pins]}]
  }
  return $means
}
proc spread {means} {
  set values [dict values $means]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A delay buffer in front of a clock gate adds less than one in front of a large leaf buffer, so the step is
# measured once for each kind of group driver.
set means [group_means]
set steps [dict create]
dict for {inst mean} $means {
  set master [[$inst getMaster] getName]
  if {![dict exists $steps $master]} {
    set probe [add_delay $inst probe]
    estimate_parasitics -placement
    dict set steps $master [expr {[dict get [group_means] $inst] - $mean}]
    remove_delay $inst $probe
    estimate_parasitics -placement
  }
}
set target [tcl::mathfunc::max {*}[dict values $means]]
utl::info FLW 982 [format "%d register groups, means %s; a delay buffer adds %s ps" [dict size $means] [spread $means] \
  [join [lmap {master step} $steps { format "%.1f before %s" $step $master }] ", "]]

# A buffer changes the load that its group puts on the tree, so the first round can miss by a step either way.
# Later rounds add a buffer where a group is still more than half a step early, and take the last one out where it
# is more than half a step late.
set delays [dict create]
foreach round {1 2 3} {
  set added 0
  set removed 0
  dict for {inst mean} [group_means] {
    set step [dict get $steps [[$inst getMaster] getName]]
    set count [expr {$round == 1 ? int(round(($target - $mean) / $step - 0.1)) : 0}]
    if {$round > 1 && $target - $mean > $step / 2} {
      set count 1
    }
    for {set i 0} {$i < $count} {incr i} {
      dict lappend delays $inst [add_delay $inst ${round}_$i]
      incr added
    }
    set own [expr {[dict exists $delays $inst] ? [dict get $delays $inst] : {}}]
    if {$round > 1 && $mean - $target > $step / 2 && [llength $own]} {
      dict set delays $inst [lrange $own 0 end-1]
      remove_delay $inst [lindex $own end]
      incr removed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 983 "Round $round: $added delay buffers in, $removed out; group means now [spread [group_means]]"
}

# Top against partitions
balance top_minus_partitions clock_partitions clock_top
