# core_clk trunk, partition taps and the roots of the top's register trees
# The port drives a trunk of buffers along the middle of the spine to a split point above the mean x of the
# partitions' clock pins. There the clock divides into the partition branch and the register branch. The partition
# branch is a binary tree along the spine: one buffer for the west pair of columns and one for the east pair, each
# 84 um from the split, then one tap buffer per column, which drives the clock pins of the north and south partition
# of its column. Every partition thus sits behind the same buffers and the same wire length. A partition's clock pin
# is a load of about 12 fF, and a half buffer that drove four of them at the ends of 42 um wires gave them 125 ps of
# slew at TT, so each column has its own tap.
#
# The register branch divides once more, into clock_registers for the free registers and clock_gates for the clock
# gates, and the tree builder grows a tree from each. The gated registers are a gate and a subtree further from the
# split than the free ones, so the two roots are kept apart: clock_balance.tcl delays the early one after the tree
# is built, and then whichever of the partition and register branches is early.
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# Sinks by kind
set partition_pins {}
set register_pins {}
set gate_pins {}
foreach pin [$port_net getITerms] {
  set master [[$pin getInst] getMaster]
  if {[$master getName] eq "beq_part"} {
    lappend partition_pins $pin
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $pin
  } elseif {[$master isSequential]} {
    lappend register_pins $pin
  } else {
    utl::error FLW 970 "core_clk reaches [$pin getName], which is neither a partition, a register nor a clock gate."
  }
}
if {[llength $partition_pins] != 8} {
  utl::error FLW 971 "core_clk reaches [llength $partition_pins] partition clock pins, not 8."
}

# Columns
# A north partition (R0) and a south one (MX) share each column, and the mirror keeps the pin's x.
proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set columns {}
foreach pin $partition_pins {
  set x [lindex [pin_center $pin] 0]
  set column [expr {int(floor(double($x) / ($::column_pitch * $dbu)))}]
  dict lappend columns $column $pin
}
if {[lsort -integer [dict keys $columns]] ne {0 1 2 3}} {
  utl::error FLW 972 "The partition clock pins fall in columns [lsort -integer [dict keys $columns]], not 0 to 3."
}
set column_x {}
dict for {column pins} $columns {
  set xs [lmap pin $pins { lindex [pin_center $pin] 0 }]
  if {[llength $pins] != 2 || abs([lindex $xs 0] - [lindex $xs 1]) > $dbu} {
    utl::error FLW 973 "Column $column has clock pins at x = $xs, not one north and one south above each other."
  }
  dict set column_x $column [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}
set west_x [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2}]
set east_x [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2}]
set split_x [expr {($west_x + $east_x) / 2}]
set spine_y [expr {round(($::spine_bottom + $::spine_height / 2) * $dbu)}]

# Buffers on the spine's rows
# Each buffer stands FIRM on the row nearest its point, so that the legalizer moves the cells around it instead.
set ::clock_rows [$block getRows]
# The buffer takes its net's name with "_buffer", since a Verilog module has one namespace for cells and wires.
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set best ""
  foreach row $::clock_rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  set origin [$best getOrigin]
  set x [expr {$x - ($x - [lindex $origin 0]) % [[$best getSite] getWidth]}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [lindex $origin 1]
  $inst setPlacementStatus FIRM
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}
proc drive {inst net} {
  [$inst findITerm A] connect $net
}

# Trunk
# The port's driver is outside, so the first buffer stands at the port. The others are at most 85 um apart, which
# a BUFx16f drives on M5 with about 25 ps of slew at SS. Every stage adds to the latency of the whole top, and so to
# its on-chip variation.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [$port_box xMax]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set previous [clock_buffer clock_trunk_0 BUFx16f_ASAP7_75t_L [expr {$port_x + round(1.0 * $dbu)}] $port_y]
set sinks [concat $partition_pins $register_pins $gate_pins]
foreach pin $sinks {
  $pin disconnect
}
drive $previous $port_net
set segments [expr {int(ceil(double($split_x - $port_x) / (85.0 * $dbu)))}]
for {set i 1} {$i <= $segments} {incr i} {
  set x [expr {$port_x + ($split_x - $port_x) * $i / $segments}]
  set name [expr {$i == $segments ? "clock_split" : "clock_trunk_$i"}]
  set buffer [clock_buffer $name BUFx16f_ASAP7_75t_L $x $spine_y]
  drive $buffer [[$previous findITerm Y] getNet]
  set previous $buffer
}
set split_net [[$previous findITerm Y] getNet]

# Partition branch
set branch_y [expr {$spine_y + round(0.54 * $dbu)}]
set partitions [clock_buffer clock_partitions BUFx16f_ASAP7_75t_L $split_x $branch_y]
drive $partitions $split_net
foreach {half x pair} [list west $west_x {0 1} east $east_x {2 3}] {
  set half_buffer [clock_buffer clock_partitions_$half BUFx16f_ASAP7_75t_L $x $branch_y]
  drive $half_buffer [[$partitions findITerm Y] getNet]
  foreach column $pair {
    set tap [clock_buffer clock_column_$column BUFx16f_ASAP7_75t_L [dict get $column_x $column] $branch_y]
    drive $tap [[$half_buffer findITerm Y] getNet]
    foreach pin [dict get $columns $column] {
      $pin connect [[$tap findITerm Y] getNet]
    }
  }
}

# Clock gates
# A clock gate drives a tree of its own, whose first buffer is a large load. At ICGx1 that stage alone took about
# 90 ps at SS and 43 at FF, a ratio that no buffer shares, so a balance made at SS failed at FF. ICGx4 takes about
# 44 and 24 ps at that load, nearer the tree's buffers. Each gate also moves to the centre of its registers.
# Placement left the ring's gates near their enables, up to 100 um from the registers and from each other, so that
# each got its own long input wire and slew. At the centre, the 24 ring gates stand together and share the gate
# tree's last buffers.
foreach pin $gate_pins {
  set gate [$pin getInst]
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set x 0
  set y 0
  set loads [lmap load [[[$gate getFirstOutput] getNet] getITerms] {
    expr {[$load isInputSignal] ? $load : [continue]}
  }]
  foreach load $loads {
    lassign [pin_center $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $gate setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Gate clusters
# The 24 ring gates now stand within a few um of each other, 50 fF of clock pins. On a leaf of the builder's tree,
# 50 um away, that load cost them 50 to 70 ps against the other groups once the wires were routed. So the gates are
# cut into clusters of at most 12 within 20 um, west to east, and each cluster gets its own buffer at its centre,
# which the builder then reaches instead of the gates.
set gate_places [lsort -integer -index 1 [lmap pin $gate_pins { concat [list $pin] [pin_center $pin] }]]
set clusters {}
set cluster {}
foreach place $gate_places {
  if {[llength $cluster] == 12 || ([llength $cluster] && [lindex $place 1] - [lindex $cluster 0 1] > 20 * $dbu)} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $place
}
lappend clusters $cluster
set gate_drivers {}
foreach cluster $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap place $cluster { lindex $place 1 }]] / [llength $cluster]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $cluster { lindex $place 2 }]] / [llength $cluster]}]
  set driver [clock_buffer clock_gates_[llength $gate_drivers] BUFx16f_ASAP7_75t_L $x $y]
  $driver setPlacementStatus PLACED
  foreach place $cluster {
    [lindex $place 0] connect [[$driver findITerm Y] getNet]
  }
  lappend gate_drivers [$driver findITerm A]
}

# Register branch
set top_y [expr {$spine_y - round(0.54 * $dbu)}]
set top [clock_buffer clock_top BUFx16f_ASAP7_75t_L $split_x $top_y]
drive $top $split_net
foreach name {clock_registers clock_gates} pins [list $register_pins $gate_drivers] offset {-3.0 3.0} {
  set root [clock_buffer $name BUFx16f_ASAP7_75t_L [expr {$split_x + round($offset * $dbu)}] $top_y]
  drive $root [[$top findITerm Y] getNet]
  foreach pin $pins {
    $pin connect [[$root findITerm Y] getNet]
  }
}
utl::info FLW 974 [format "core_clk trunk of %d buffers to x = %.1f um, 8 partition pins in 4 columns, %d registers\
  on clock_registers and %d clock gates in %d clusters on clock_gates" [expr {$segments + 1}] \
  [expr {double($split_x) / $dbu}] [llength $register_pins] [llength $gate_pins] [llength $clusters]]
