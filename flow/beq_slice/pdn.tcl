# Supply grid of the top
# The spine's rows get M1 and M2 rails, tied up through M5 straps to a mesh of wide M8 and M9 straps over the whole
# die. Each partition brings its grid up to its M6 straps, which are its supply pins; M7 straps over the partition
# join them to the M8 mesh. The bumps land on M9.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and mesh
# M8 and M9 straps are 1.6 um wide with the 1.0 um that the technology asks between wide straps, so the two nets
# cover 62% of each layer. The vias between M8 and M9 stand 0.114 um apart, as the layout rules need.
# A full via stack from an M5 strap to a 1.6 um M8 strap leaves an M6 and M7 shape 1.6 um tall, which closes about
# 25 M6 tracks at each strap column. Global route overflowed only in those columns of the spine, so each stack is
# held to four rows of cuts. The spine's cells draw little current, and four cuts a level still keep their drop well
# inside the top's share.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M7 straps cross each partition's M6 supply straps. Vias between M6 and M7 stand 0.078 um apart, which the V6
# spacing rule needs.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells beq_part -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.8 -pitch 2.688 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
