# Exact-product mask on the routed top: the decoder's mask packet and its pending flag
# The partitions are hard macros here, read through the ECO partition's views. Their outline and pins are those of
# the base, so the database keeps its partition master and only the timing views and the GDS change.
set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set library_dir $::env(PLATFORM_LIB_DIR)
source [file join [file dirname [info script]] netlist_patch.tcl]
source [file join [file dirname [info script]] layout_patch.tcl]

# Corners, one SPEF for both
define_corners slow fast
foreach corner {slow fast} tag {SS FF} view [list $::env(PART_LIB_SLOW) $::env(PART_LIB_FAST)] {
  foreach library [glob $library_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $view
}
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]

# Before the change
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Netlists of both revisions
# The scan ports and the partitions' scan inputs are left out, since the flow stitches the chains after placement
# and a synthesized netlist has none.
set revision [odb::dbDatabase_create]
odb::read_db $revision $::env(ECO_NETLIST)
eco::load_model E [[$revision getChip] getBlock]
eco::load_model D $block
eco::simulate E
eco::simulate D
set eco::ignored_ports {scan_out*}
set eco::ignored_pins {scan_in*}

proc scan_twin {master} {
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} $master {SDFH\1} twin]} {
    utl::error FLW 1130 "No scan twin for $master."
  }
  return $twin
}

# Patch in the model, checked on it by simulation
set registers [eco::new_registers scan_twin]
set swept [eco::best_plan $block $registers]
set changes [dict create]
foreach operation $eco::operations {
  dict incr changes [lindex $operation 0]
}
utl::info FLW 1131 "Patch: [dict get $changes add] cells added, [llength $swept] swept, [dict get $changes connect] pins connected."

# Into the database
set routed [eco::routed_nets $block]
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(SLICE_FLOW_DIR)/pre_grt.tcl
global_route -start_incremental
lassign [eco::apply $block] added removed
eco::place_new $block $added
check_placement -verbose

# New flops: a clock leaf of the same gating and a place in the scan chain nearest them
foreach {name master_name} $registers {
  set clock_pin [lindex [dict get [eco::master_info $master_name] clocks] 0]
  set clock [eco::value E [dict get $::eco::E_conn($name) $clock_pin]]
  eco::join_clock $block $name $clock_pin $clock
  eco::splice_scan $block $name $clock
}
global_connect

# Slew and capacitance around the change
# The new loads push a few nets that were close to the limit over it, such as the reset. Every net whose pins did
# not change is held, so that repair works on the changed nets alone, against wires estimated from the placement.
# As in the partition's ECO, repair may only add buffers, since a resized cell of the base can lose its sites. Its
# new cells are then legalized alone.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && [dict exists $routed $name] && [dict get $routed $name] eq [eco::net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set buffers [get_lib_cells {*/BUFx2_ASAP7_75t_L */BUFx3_ASAP7_75t_L */BUFx4f_ASAP7_75t_L */BUFx6f_ASAP7_75t_L}]
set_dont_use [get_lib_cells */*]
unset_dont_use $buffers
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
unset_dont_use [get_lib_cells */*]
foreach net $held {
  $net setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend repaired $name
  }
}
utl::info FLW 1135 "Repair added or resized [llength $repaired] cells: $repaired"
set resized [lmap name $repaired {expr {[dict exists $masters $name] ? $name : [continue]}}]
utl::info FLW 1140 "Base cells resized: [expr {[llength $resized] ? $resized : {none}}]"
if {[llength $repaired]} {
  eco::legalize $block $repaired [lmap name $repaired {expr {[dict exists $masters $name] ? [continue] : $name}}]
  check_placement -verbose
}
report_check_types -max_slew -max_capacitance -violators

# Route the changed nets
# The top's router stops after ten passes, as in the flow; violations left stop the stage with the database written.
eco::route_changes $block $routed $reports/6_eco_drc.rpt 10
set channel [open $reports/6_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
utl::info FLW 1133 "$violations router violations after the change."

write_db $results/5_route.odb

# Fill and supplies, with fillers of every threshold flavor in use
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    dict set flavors $flavor 1
  }
}
set fillers {}
foreach flavor [dict keys $flavors] {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
write_db $results/6_1_fill.odb
if {$violations} {
  utl::error FLW 1134 "The incremental route left $violations violations, see $reports/6_eco_drc.rpt."
}
