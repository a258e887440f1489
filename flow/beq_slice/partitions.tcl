# Partition placement: two rows of four along the spine, every pin edge facing it
# Partition i serves users 2i and 2i+1. The north row holds partitions 0 to 3 from west to east, in R0 with its pin
# edge (south) on the spine. The south row holds 4 to 7 from east to west, so that the scan chains, which run
# through the partitions in index order, step from 3 to 4 across the spine and end at the west edge. It is mirrored
# about x (MX), so that its pin edge faces north to the spine. The index is read from the part_id strap that the top
# ties on each instance.
source [file dirname [info script]]/outline.tcl
set block [ord::get_db_block]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "beq_part"} {
    continue
  }
  set index 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set net [[$inst findITerm "part_id\[$bit\]"] getNet]
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {[string match TIEHI* $tie]} {
      incr index [expr {1 << $bit}]
    } elseif {![string match TIELO* $tie]} {
      utl::error FLW 913 "part_id\[$bit\] of [$inst getName] is not tied, so its column is unknown."
    }
  }
  if {[dict exists $placed $index]} {
    utl::error FLW 914 "[$inst getName] and [dict get $placed $index] both carry part_id $index."
  }
  dict set placed $index [$inst getName]

  if {$index < 4} {
    set column $index
    set y $::spine_top
    set orient R0
  } else {
    set column [expr {7 - $index}]
    set y 0
    set orient MX
  }
  set x [expr {$column * $::column_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 915 [format "Partition %d (%s) at %.3f %.3f %s" $index [$inst getName] $x $y $orient]
}

if {[dict size $placed] != 8} {
  utl::error FLW 916 "Found [dict size $placed] partitions, not 8."
}
