# Top scan chains, stitched by location after global placement
# Chains 0 to 7 already run from scan_in[k] through chain k of the eight partitions in the netlist, and each
# partition ends its chains with its own lockup latch, so partition i's scan_out[k] drives partition i+1's scan_in[k]
# directly. Each chain continues after partition 7 through one eighth of the top's core flops to scan_out[k]. Chain 8
# takes the config-side flops from scan_in[8] to scan_out[8]. SDFH has only QN, so every chain inverts at each flop.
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

# The pin that drives a net, back through buffers that placement may have added
proc source_pin {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The partition that a pin belongs to, from its instance name, or -1 for any other pin
proc partition_of {pin} {
  if {$pin eq "NULL"} {
    return -1
  }
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] ne "beq_part" || ![regexp {g_part\W*(\d+)} [$inst getName] -> part]} {
    return -1
  }
  return $part
}

# Clock groups of the core flops: the flops behind one clock gate, or the free ones under ""
# A shift path between flops on different clock branches has little hold margin at FF: clock-to-output is about
# 28 ps, of which uncertainty and hold take 13, and the branches' skew and derate the rest. So each chain takes the
# flops of a clock gate one after another instead of mixing them with their neighbours of other gates.
proc clock_groups {flops} {
  set groups [dict create "" {}]
  foreach flop $flops {
    set driver [[[[lindex $flop 0] findITerm CLK] getNet] getFirstOutput]
    set gate [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
    dict lappend groups [expr {$gate ? [[$driver getInst] getName] : ""}] $flop
  }
  return $groups
}

# A gated group as one chain item: its west end and its flops, out along the southern half and back
proc group_item {group} {
  return [list [tcl::mathfunc::min {*}[lmap flop $group { lindex $flop 1 }]] [serpentine $group east]]
}
set groups [clock_groups [dict get $domains core_clk]]

# Core chains through the partitions, then the top's core flops
# The free flops are cut into eight bands of equal counts from south to north, and the gated groups go whole, the
# largest first, to the chain with the fewest flops so far. Each chain leaves partition 7 at the west end and runs
# east to its port, taking its free flops and its groups in order of x. A group is entered at its west end and
# left there again, out along its southern half and back along its northern half. Partition 7's lockup latch holds
# its last bit until the falling edge, which covers the skew between its flops and the top's.
set free [lsort -integer -index 2 [dict get $groups ""]]
set chain_items {}
set chain_sizes {}
for {set k 0} {$k < 8} {incr k} {
  set band [lrange $free [expr {$k * [llength $free] / 8}] [expr {($k + 1) * [llength $free] / 8 - 1}]]
  lappend chain_items [lmap flop $band { list [lindex $flop 1] [list [lindex $flop 0]] }]
  lappend chain_sizes [llength $band]
}
set gated [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
  [lmap gate [dict keys $groups] { expr {$gate eq "" ? [continue] : [dict get $groups $gate]} }]]
foreach group $gated {
  set k [lsearch -exact $chain_sizes [tcl::mathfunc::min {*}$chain_sizes]]
  lset chain_items $k [concat [lindex $chain_items $k] [list [group_item $group]]]
  lset chain_sizes $k [expr {[lindex $chain_sizes $k] + [llength $group]}]
}
set links 0
for {set k 0} {$k < 8} {incr k} {
  set order [concat {*}[lmap item [lsort -integer -index 0 [lindex $chain_items $k]] { lindex $item 1 }]]

  # Partition i's scan_in[k] is fed from partition i-1's scan_out[k], and nothing else drives it
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "beq_part"} {
      continue
    }
    set part [partition_of [$inst findITerm "scan_in\[$k\]"]]
    if {$part == 0} {
      continue
    }
    set driver [source_pin [[$inst findITerm "scan_in\[$k\]"] getNet]]
    if {[partition_of $driver] != $part - 1 || [[$driver getMTerm] getName] ne "scan_out\[$k\]"} {
      utl::error FLW 954 "scan_in\[$k\] of partition $part is not fed from scan_out\[$k\] of partition [expr {$part - 1}]."
    }
    incr links
  }

  # After partition 7, at the first top flop
  # Timing-driven placement may have buffered the net from partition 7 to the port at the east edge. Those buffers
  # go, so that the chain starts at partition 7's own pin rather than at the far end of that net.
  set target [port_target $block $k]
  set net [$target getNet]
  set driver [source_pin $net]
  if {[partition_of $driver] != 7 || [[$driver getMTerm] getName] ne "scan_out\[$k\]"} {
    utl::error FLW 955 "scan_out\[$k\] is not fed from scan_out\[$k\] of partition 7."
  }
  $target disconnect
  while {$net ne [$driver getNet]} {
    set buffer [[$net getFirstOutput] getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
  $target connect [stitch [$driver getNet] $order]
  utl::info FLW 951 "Scan chain $k: partitions 0 to 7, then [llength $order] top flops."
}
if {$links != 56} {
  utl::error FLW 953 "Found $links direct scan links between partitions, not 56."
}

# Config chain
# Its free flops in order of x and its gated groups whole, as in the core chains. The netlist leaves scan_in[8]
# unread, so placement gave it no port buffer: it gets one here, at the port.
set groups [clock_groups [dict get $domains cfg_clk]]
set items [lmap flop [dict get $groups ""] { list [lindex $flop 1] [list [lindex $flop 0]] }]
foreach gate [dict keys $groups] {
  if {$gate ne ""} {
    lappend items [group_item [dict get $groups $gate]]
  }
}
set order [concat {*}[lmap item [lsort -integer -index 0 $items] { lindex $item 1 }]]
# A synchronizer's first stage must not end a chain, where it would drive the port too. The first stages of a
# pointer stand side by side, so the last flop that is none of them moves to the end.
set last [llength $order]
while {[incr last -1] >= 0 && [string match *stage1* [[lindex $order $last] getName]]} {}
if {$last < 0} {
  utl::error FLW 956 "The config chain holds only synchronizer first stages."
}
set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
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
