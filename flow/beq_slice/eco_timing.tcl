# Slew, capacitance, setup and hold repair on the routed top, against its extracted parasitics
# The flow repairs against estimated wires, so extraction can show a few nets over the slew limit, setup a few ps
# short at SS and hold a few ps short at FF. We repair against the final SPEF, route only the nets whose pins or
# cells changed, and hand the database back to the final stage as 5_route.odb.
set results $::env(SLICE_RESULTS)
set reports $::env(SLICE_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Corners, one SPEF for both, as the platform has one RC corner
define_corners slow fast
foreach corner {slow fast} tag {SS FF} view [list $::env(PART_LIB_SLOW) $::env(PART_LIB_FAST)] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_2*.lib*]
  }
  read_liberty -corner $corner $view
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
set block [ord::get_db_block]

# Before the repair
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cells and nets as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] [net_pins $net]
  }
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(SLICE_FLOW_DIR)/pre_grt.tcl
global_route -start_incremental

# Port buffer of scan_out[8]
# The config chain was stitched to scan_out[8] after placement had buffered the ports, so its last flop drove the
# port directly.
set port [$block findBTerm "scan_out\[8\]"]
set flop_net [$port getNet]
set buffered 0
foreach iterm [$flop_net getITerms] {
  if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffered 1
  }
}
if {!$buffered} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] scan_out_8_buffer]
  set port_net [odb::dbNet_create $block scan_out_8_port]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMin] + 1000}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 982 "Buffered scan_out\[8\]."
}

# Slew and capacitance, then hold
# The repair aims 15% under the limits, as the partition's flow does (with 5%, slice-route-8's extraction after the
# rerouted nets left 4 pins at 323 to 338 ps at SS against 320). It is held to the buffers that the ECO stages use,
# since this session reads the Liberty without the flow's list of cells not to use. The first pass and the hold
# repair run on the extracted parasitics, which name the nets over the limits and the paths short of hold. The nets
# that their buffers create have no parasitics there, so the repair takes them as free of wire: in slice-route-8 it
# left a BUFx6f 100 um from its nine loads (511 ps at SS after routing), and with the delay cells free, an HB1xp67 on
# a long wire (668 ps). A second pass on wires estimated from the placement gives every net a wire and buffers those.
set_dont_use [get_lib_cells */*]
unset_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_L */BUFx3_ASAP7_75t_L */BUFx4f_ASAP7_75t_L */BUFx6f_ASAP7_75t_L}]
repair_design -slew_margin 15 -cap_margin 15

# Setup
# The flow repairs setup 10 ps above zero on estimated wires, and extraction can still take more than that: the
# first clean run of release 1.1 left u_decoder/fraction[2] to u_replay/threshold[3] at -2.8 ps at SS here (-3.2 at
# sign-off), behind an INVx1 that drives eight loads with 109 ps of slew. The repair sizes and buffers with the cells
# that the flow may use (the Makefile's list, and no delay cells), and leaves clock nets, registers and gates as they
# are. It aims 5 ps above zero, since the nets that it changes are routed again, as the hold repair aims 5 ps.
unset_dont_use [get_lib_cells */*]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */HB*_ASAP7_75t_L}]
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Hold, with the buffers and the delay cells that the tree step freed
set_dont_use [get_lib_cells */*]
unset_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_L */BUFx3_ASAP7_75t_L */BUFx4f_ASAP7_75t_L */BUFx6f_ASAP7_75t_L}]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 10

# The second slew pass, on estimated wires, with the buffers only
set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
unset_dont_use [get_lib_cells */*]

# Legalize only the new and resized cells
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins or cells changed lose their wires, and new nets have none
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_pins $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 980 "Routing again $rerouted nets whose pins changed, and the new nets."
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 10 -verbose 1

# Fill and supplies
filler_placement [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_L }]
global_connect

# After the repair, on wires estimated from the new routing
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set channel [open $reports/6_eco_drc.rpt]
set left [regexp -all -line {^violation type:} [read $channel]]
close $channel
utl::info FLW 981 "$left router violations after the repair."
write_db $results/5_route.odb
