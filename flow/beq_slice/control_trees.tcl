# Buffer trees of the static test controls
# scan_en reaches every scan flop and clock gate of the top and all eight partitions, and test_mode the partitions
# and the reset synchronizers. Left to repair, scan_en became a serial chain of about 40 buffers (5.2 ns at SS), and
# test_mode, which the flow's SDC holds by case analysis, got no buffer until the repair stage on the routed top.
# Each gets a tree here, built from the sinks' places after global placement. The sinks, sorted west to east, are
# cut into groups of at most 24 pins within 30 um, each with a buffer at its centre. Those buffers are split in
# halves by x again and again, with a buffer at the centre of each half, and the top buffer is fed from the port
# by repeaters at most 60 um apart. The tree's nets are dont_touch, so that later repair keeps it. Buffers that
# timing-driven placement already put on these nets are taken out first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer at the centre of its loads; each load is {pin x y}, and so is the result
proc control_buffer {name master loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load pin load_x load_y
    $pin disconnect
    $pin connect $net
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  return [list [$buffer findITerm A] $x $y]
}

# Halves by x down to four buffers a node
proc control_node {name loads} {
  if {[llength $loads] <= 4} {
    return [control_buffer $name BUFx8_ASAP7_75t_L $loads]
  }
  set loads [lsort -integer -index 1 $loads]
  set half [expr {[llength $loads] / 2}]
  set west [control_node ${name}_0 [lrange $loads 0 [expr {$half - 1}]]]
  set east [control_node ${name}_1 [lrange $loads $half end]]
  return [control_buffer $name BUFx8_ASAP7_75t_L [list $west $east]]
}

foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set sinks {}
  set buffers {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      set box [$pin getBBox]
      lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set old_nets [lmap buffer $buffers { [$buffer findITerm Y] getNet }]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  if {[llength $sinks] < 8} {
    utl::error FLW 975 "$port reaches only [llength $sinks] pins, fewer than the eight partitions."
  }

  # Leaf groups
  # A partition's test_mode pin is a load of about 23 fF, so test_mode's leaves are larger.
  set leaf_master [dict get {scan_en BUFx4_ASAP7_75t_L test_mode BUFx12f_ASAP7_75t_L} $port]
  set leaves {}
  set group {}
  foreach sink [lsort -integer -index 1 $sinks] {
    if {[llength $group] == 24 || ([llength $group] && [lindex $sink 1] - [lindex $group 0 1] > 30 * $dbu)} {
      lappend leaves [control_buffer ${port}_leaf_[llength $leaves] $leaf_master $group]
      set group {}
    }
    lappend group $sink
  }
  lappend leaves [control_buffer ${port}_leaf_[llength $leaves] $leaf_master $group]
  set top [control_node ${port}_node $leaves]

  # Repeaters from the port
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign $top top_pin top_x top_y
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set steps [expr {max(1, int(ceil(double(abs($top_x - $port_x) + abs($top_y - $port_y)) / (60.0 * $dbu))))}]
  set load $top
  for {set step $steps} {$step > 0} {incr step -1} {
    set x [expr {$port_x + ($top_x - $port_x) * ($step - 1) / $steps}]
    set y [expr {$port_y + ($top_y - $port_y) * ($step - 1) / $steps}]
    set load [control_buffer ${port}_repeater_$step BUFx12f_ASAP7_75t_L [list $load]]
    [[lindex $load 0] getInst] setLocation $x $y
  }
  [lindex $load 0] connect $port_net
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  utl::info FLW 976 "$port: [llength $sinks] pins behind [llength $leaves] leaf buffers and $steps repeaters,\
    [llength $buffers] placement buffers taken out."
}
