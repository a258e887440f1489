# Slice outline, derived from the partition's LEF and the technology's track pitches
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set part_master [$db findMaster beq_part]
if {$part_master eq "NULL"} {
  utl::error FLW 910 "The beq_part master is not loaded: the partition's LEF must be among ADDITIONAL_LEFS."
}
set ::part_width [expr {double([$part_master getWidth]) / $dbu}]
set ::part_height [expr {double([$part_master getHeight]) / $dbu}]

# Row height from the rows once they exist, else from the flow's placement site
set rows [[ord::get_db_block] getRows]
if {[llength $rows]} {
  set ::row_height [expr {double([[[lindex $rows 0] getSite] getHeight]) / $dbu}]
} else {
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      set ::row_height [expr {double([$site getHeight]) / $dbu}]
    }
  }
}

# Spine height
# About 325 east-west wires cross the spine's busiest cut, west of column 1: the launch bus to the mid-spine
# registers, the broadcast back to column 0 and the result buses of partitions 0 and 4. They run on M2, M4 and M6,
# of which we give them a third of the tracks. The rest serves the local nets of the spine's logic, its cell pins
# on M2, the escapes to the partitions' pins and the supply vias. With pitches of 0.036, 0.048 and 0.064 um that is
# 27.8 + 20.8 + 15.6 = 64.2 tracks per um, so 325 / (64.2 x 0.33) = 15.3 um, or 57 rows of 0.27 um (15.39 um).
# Without the 1.08 um pin-access halo at each partition edge, 49 rows remain for cells. Along a spine of about
# 335 um they give 4,400 um2, which the top's 11,100 cells (about 2,000 um2 after the scan swap) fill to 45%.
set spine_wires 325
set routing_share 0.33
set tracks_per_um 0.0
foreach name {M2 M4 M6} {
  set pitch [[[$db getTech] findLayer $name] getPitchY]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / $pitch}]
}
set spine_rows [expr {int(ceil($spine_wires / ($tracks_per_um * $routing_share) / $::row_height))}]
set ::spine_height [expr {$spine_rows * $::row_height}]

# Channels
# No signal passes between neighbours in a row, so a channel only keeps the partitions' edges apart. At twice
# MACRO_ROWS_HALO_X (1.08 um) it holds no row, and so no cell. place_macro moves a macro's x onto the M5 track
# grid, so the column pitch is rounded up to a whole number of M5 pitches, and the channel grows by what that adds.
set m5_pitch [expr {double([[[$db getTech] findLayer M5] getPitchX]) / $dbu}]
set ::column_pitch [expr {ceil(($::part_width + 2.16) / $m5_pitch - 1e-6) * $m5_pitch}]
set ::channel_width [expr {$::column_pitch - $::part_width}]

# Die
# Four columns and three channels across, two partition rows and the spine up. The core is the whole die: the
# partitions reach its edges and the spine's rows run from edge to edge.
set ::die_width [expr {3 * $::column_pitch + $::part_width}]
set ::die_height [expr {2 * $::part_height + $::spine_height}]
set ::spine_bottom $::part_height
set ::spine_top [expr {$::part_height + $::spine_height}]
