# Supply via stacks in the spine, on the M8 strap next to each spine edge only
# pdngen ties every M5 strap of the spine to every M8 strap that crosses it. Each such stack leaves M6 and M7 pads in
# the middle of the spine, where its east-west wires run on M4 and M6, and the detailed router's last passes spent
# hours in long workers there (doc/design_review.rst, C10). Here the stacks from M5 to M8 stay only on the lowest and
# the highest M8 strap inside the spine, a VDD strap by the south row and a VSS strap by the north row, so that the
# middle of the spine holds no M6 pad. Each M5 strap thus meets the mesh at one end, and pdn.tcl makes the M5 straps
# wide enough for that. The rail vias under the M5 straps and the mesh's own vias stay as built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The spine: between the top edge of the south partitions and the bottom edge of the north ones
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "beq_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend south [$box yMax]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend north [$box yMin]
  }
}
if {![llength $south] || ![llength $north]} {
  utl::error FLW 925 "No partition row on the die's south or north edge, so the spine is not known."
}
set spine_low [tcl::mathfunc::max {*}$south]
set spine_high [tcl::mathfunc::min {*}$north]

# M8 straps wholly inside the spine, by height
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMin] >= $spine_low \
          && [$box yMax] <= $spine_high} {
        lappend straps [list [$box yMin] [$box yMax] $net_name]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
if {[llength $straps] < 3 || [lindex $straps 0 2] eq [lindex $straps end 2]} {
  utl::error FLW 926 "The spine holds [llength $straps] M8 straps ($straps), not a VDD and a VSS strap at its edges\
    with others between."
}
set kept [list [lindex $straps 0] [lindex $straps end]]

# Stack shapes in the spine: cuts from M5 up to M8, and the pads on M6 and M7 (the mesh's straps are 1.6 um wide)
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stack_shapes {}
    foreach box [$swire getWires] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set in_stack [expr {[[$via getBottomLayer] getName] in {M5 M6 M7}}]
      } else {
        set in_stack [expr {[[$box getTechLayer] getName] in {M6 M7} && [$box getDX] < $dbu}]
      }
      if {!$in_stack} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set keep 0
      foreach strap $kept {
        if {$middle >= [lindex $strap 0] && $middle <= [lindex $strap 1]} {
          set keep 1
        }
      }
      if {!$keep} {
        lappend stack_shapes $box
      }
    }
    foreach box $stack_shapes {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {!$removed} {
  utl::error FLW 927 "No supply via stack found in the spine between its edge straps."
}
utl::info FLW 928 [format "Spine %.3f to %.3f um: stacks from M5 to M8 kept on the %s strap at %.3f um and the %s\
  strap at %.3f um; %d shapes of the others removed." [expr {$spine_low / double($dbu)}] \
  [expr {$spine_high / double($dbu)}] [lindex $kept 0 2] [expr {[lindex $kept 0 0] / double($dbu)}] \
  [lindex $kept 1 2] [expr {[lindex $kept 1 0] / double($dbu)}] $removed]
