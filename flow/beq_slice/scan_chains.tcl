# Top scan chains, stitched by location after global placement
# Chains 0 to 7 already run from scan_in[k] through chain k of the eight partitions in the netlist. A lockup latch
# goes after each partition, and each chain continues after partition 7 through one eighth of the top's core flops
# before scan_out[k]. Chain 8 takes the config-side flops from scan_in[8] to scan_out[8]. SDFH has only QN, so every
# chain inverts at each flop.
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set block [ord::get_db_block]

# Mid-spine registers free again, for legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Clock port of a flop, back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 950 "[$inst getName] is clocked from '$port', neither core_clk nor cfg_clk."
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: the lower half of the flops in one direction along the spine, the upper half back
proc serpentine {flops outward} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set back [expr {$outward eq "west" ? "-increasing" : "-decreasing"}]
  set out [expr {$outward eq "west" ? "-decreasing" : "-increasing"}]
  set order [concat [lsort -integer $out -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer $back -index 1 [lrange $flops $half end]]]
  set order [lmap flop $order { lindex $flop 0 }]
  # A synchronizer's first stage must not end a chain, where it would drive the port too.
  if {[string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

# Links SI of each flop in order to the previous net, and returns the net of the last QN
proc stitch {previous order} {
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# The pin that drives scan_out[k]: the input of its port buffer, or the port itself
proc port_target {block k} {
  set output [$block findBTerm "scan_out\[$k\]"]
  set port_net [$output getNet]
  if {$port_net ne "NULL"} {
    foreach pin [$port_net getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        return [[$pin getInst] findITerm A]
      }
    }
  }
  return $output
}

# Lockup latch on core_clk from a segment's last flop, placed at the next segment's pin; returns its output net
proc lockup {block name from x y} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $from
  [$latch findITerm CLK] connect [[$block findBTerm core_clk] getNet]
  set latch_out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $latch_out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch_out
}

# Core chains through the partitions, then the top's core flops
# The flops are cut into eight bands of equal counts from south to north. Each chain leaves partition 7 at the west
# end and runs east through its band to its port. A lockup latch on core_clk follows every partition, since
# neighbouring partitions hang on different branches of the tree, and partition 7's flops are clocked later than
# the top's.
set core [lsort -integer -index 2 [dict get $domains core_clk]]
set latches 0
for {set k 0} {$k < 8} {incr k} {
  set band [lrange $core [expr {$k * [llength $core] / 8}] [expr {($k + 1) * [llength $core] / 8 - 1}]]
  set order [lmap flop [lsort -integer -increasing -index 1 $band] { lindex $flop 0 }]

  # Between partitions, at the next partition's scan_in
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beq_part" || ![regexp {g_part\W*(\d+)} [$inst getName] -> part]} {
      continue
    }
    set net [[$inst findITerm "scan_out\[$k\]"] getNet]
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin getInst] ne $inst && [[[$pin getInst] getMaster] getName] eq "beq_part"} {
        set next $pin
      }
    }
    if {$next eq ""} {
      continue
    }
    set box [$next getBBox]
    $next disconnect
    $next connect [lockup $block "scan_lockup_p${part}_$k" $net [$box xMin] [$box yMin]]
    incr latches
  }

  # After partition 7, at the first top flop
  set target [port_target $block $k]
  set from_partitions [$target getNet]
  $target disconnect
  lassign [[lindex $order 0] getLocation] x y
  set latch_out [lockup $block "scan_lockup_p7_$k" $from_partitions $x $y]
  incr latches
  $target connect [stitch $latch_out $order]
  utl::info FLW 951 "Scan chain $k: partitions 0 to 7 with a lockup latch after each, and [llength $order] top flops."
}
if {$latches != 64} {
  utl::error FLW 953 "Inserted $latches lockup latches, not 64."
}

# Config chain
# The netlist leaves scan_in[8] unread, so placement gave it no port buffer: it gets one here, at the port.
set order [serpentine [dict get $domains cfg_clk] east]
set input [$block findBTerm "scan_in\[8\]"]
set port_net [$input getNet]
if {$port_net eq "NULL"} {
  set port_net [odb::dbNet_create $block "scan_in\[8\]"]
  $input connect $port_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_8_buffer]
[$buffer findITerm A] connect $port_net
set previous [odb::dbNet_create $block scan_in_8_buffered]
[$buffer findITerm Y] connect $previous
set pin_box [[lindex [$input getBPins] 0] getBBox]
$buffer setLocation [$pin_box xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED

set target [port_target $block 8]
set tied [$target getNet]
$target disconnect
$target connect [stitch $previous $order]
if {$tied ne "NULL"} {
  release_tie_net $tied
}
utl::info FLW 952 "Scan chain 8: [llength $order] config-side flops."
