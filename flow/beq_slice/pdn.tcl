# Supply grid of the top
# The spine's rows get M1 and M2 rails, tied up through M5 straps to a mesh of wide M8 and M9 straps over the whole
# die. Each partition brings its grid up to its M6 straps, which are its supply pins; M7 straps over the partition
# join them to the M8 mesh. The bumps land on M9.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 straps clear of the spine edges
# Where an M8 strap crossed a partition's spine edge, the partition grid put V7 cuts over the strap's whole overlap
# with the partition's M7 straps, into the spine too, and a spine stack on the same strap laid its own cuts on
# another grid. Along the edges of column 0 the two arrays overlapped or stood closer than the 45 nm that V7 cuts
# need (V7.S). The straps are therefore offset so that every spine edge lies in a gap between two straps, at least
# that spacing from both, and no strap carries both grids' cuts. Both edges fit one gap position here, since the
# spine's height (15.39 um) is 0.21 um short of six strap steps. Of the two offsets that do this, half a pitch
# apart, we take the one with a VDD strap next to the south row, which gave the lower worst drop at the floorplan's
# estimate (1.41% on VSS, against 1.50%). The grid starts with VSS, so the strap order follows from the offset.
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 5.2
set v7_spacing 0.045
set step [expr {$m8_width + $m8_spacing}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "beq_part"} {
    continue
  }
  foreach edge [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] {
    if {$edge != [$die yMin] && $edge != [$die yMax]} {
      lappend edges [expr {double($edge) / $dbu - $core_bottom}]
    }
  }
}
if {![llength $edges]} {
  utl::error FLW 917 "No partition edge inside the die, so the M8 straps cannot be placed clear of the spine edges."
}
set lowest [tcl::mathfunc::min {*}$edges]
set spread_low 0.0
set spread_high 0.0
foreach edge $edges {
  set shift [expr {$edge - $lowest - round(($edge - $lowest) / $step) * $step}]
  set spread_low [expr {min($spread_low, $shift)}]
  set spread_high [expr {max($spread_high, $shift)}]
}
if {$spread_high - $spread_low > $m8_spacing - 2 * $v7_spacing} {
  utl::error FLW 918 [format "The spine edges spread %.3f um within the M8 strap step, more than a gap of %.3f um\
    less the V7 spacing on both sides can hold." [expr {$spread_high - $spread_low}] $m8_spacing]
}
set gap_center [expr {$lowest + ($spread_low + $spread_high) / 2}]
set m8_offset [expr {fmod(fmod($gap_center - $step / 2, $step) + $step, $step)}]
if {int(ceil(($lowest - $m8_offset) / $step)) % 2 == 0} {
  set m8_offset [expr {$m8_offset + $step}]
}
utl::info FLW 919 [format "M8 offset %.3f um: every spine edge stands %.3f um or more from an M8 strap" $m8_offset \
  [expr {($m8_spacing - $spread_high + $spread_low) / 2}]]

# Spine rails and mesh
# M8 and M9 straps are 1.6 um wide with the 1.0 um that the technology asks between wide straps, so the two nets
# cover 62% of each layer. The vias between M8 and M9 stand 0.114 um apart, as the layout rules need.
# A full via stack from an M5 strap to a 1.6 um M8 strap leaves an M6 and M7 shape 1.6 um tall, which closes about
# 25 M6 tracks at each strap column. Global route overflowed only in those columns of the spine, so each stack is
# held to four rows of cuts. The spine's cells draw little current, and four cuts a level still keep their drop well
# inside the top's share.
# Even so held, the stacks' M6 pads at every strap column and every M8 strap made the spine's east-west wires jog,
# and the detailed router's last passes then ran for hours there (doc/design_review.rst, C10). post_pdn.tcl
# therefore keeps the stacks in the spine only on the M8 strap next to each spine edge, and the M5 straps are
# 0.408 um wide so that the spine's rails still reach the mesh within the share: the floorplan's estimate read
# 1.72% on VDD and 1.51% on VSS (two rail via columns), against 3.62% with the 0.12 um straps and 2.34% with
# 0.216 um. The wider straps take M5 tracks, of which the spine uses about 8%. The rail vias under them are held to
# three columns, so that their
# M3 and M4 pads stay narrow. Three, not two: with two columns pdngen names the rail via VIA45_1_2_58_58, as in the
# partition, whose straps are 0.12 um wide, and the GDS merge then gave every rail via of the partitions the top's
# 0.408 um M5 enclosure (slice-route-14; make slice-via-check). With three the drop estimate reads 1.66% and 1.43%.
define_pdn_grid -name top -voltage_domains CORE -pins {M9} -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.408 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -max_columns 3
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M7 straps cross each partition's M6 supply straps. Vias between M6 and M7 stand 0.078 um apart, which the V6
# spacing rule needs.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells beq_part -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.8 -pitch 2.688 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
