# Exact-product mask on the routed partition
set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set library_dir $::env(PLATFORM_LIB_DIR)
source [file join [file dirname [info script]] netlist_patch.tcl]
source [file join [file dirname [info script]] layout_patch.tcl]

# Corners, one SPEF for both, as the platform has one RC corner
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach library [glob $library_dir/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $library_dir/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $library_dir/fakeram_256x64.lib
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
# The new revision's synthesis keeps register names, so registers and ports pair up by name. Its flops are plain
# DFFHQN; the database's are their SDFH scan twins.
set revision [odb::dbDatabase_create]
odb::read_db $revision $::env(ECO_NETLIST)
eco::load_model E [[$revision getChip] getBlock]
eco::load_model D $block
eco::simulate E
eco::simulate D
set eco::ignored_ports {scan_out*}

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
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
lassign [eco::apply $block] added removed
eco::place_new $block $added
check_placement -verbose

# New flops: a clock leaf of the same gating and a place in the scan chain nearest them
foreach {name master_name} $registers {
  set clock_pin [lindex [dict get [eco::master_info $master_name] clocks] 0]
  set clock_net [dict get $::eco::E_conn($name) $clock_pin]
  set clock [eco::value E $clock_net]
  eco::join_clock $block $name $clock_pin $clock
  eco::splice_scan $block $name $clock
}
global_connect

# Slew and capacitance around the change
# The new loads push a few nets that were close to the limit over it, such as the reset. Every net whose pins did
# not change is held, so that repair works on the changed nets alone, against wires estimated from the placement.
# Repair may only add buffers: a resized flop no longer fits its own sites, and legalization moved rst_q by a row.
# Its new cells are then legalized alone.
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
# A router session on the unchanged base database finds about 150 spacing violations in its first pass, all between
# the rails and clock nets that carry the tree's double-spacing rule, at the clock gates' pins, where the route that
# laid them had found none. The rules come off for the incremental route, which then judges the wires that it does
# not lay by the technology's own rules, and go back on after it.
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 1139 "Double-spacing rule off [dict size $rules] clock nets for the route."
eco::route_changes $block $routed $reports/6_eco_drc.rpt 64
dict for {net rule} $rules {
  $net setNonDefaultRule $rule
}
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
