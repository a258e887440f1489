# Timing repair with the tree built

# Lockup latches between partitions
# The tree builder hangs these latches on the top's register tree, which the partitions' internal latency makes
# about 200 ps later than a partition's clock pin. A latch then opens too late for the next partition in the
# functional mode, where its abstract still times scan_in against the clock: 44 ps short at SS after global route.
# We clock each latch from the net at the next partition's clock pin. It then opens half a period after that
# partition's pin, well before the partition's flops sample, and still closes after the bit from the partition
# before it has arrived.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_lockup_p[0-6]_[0-7]$} [$inst getName]]} {
    continue
  }
  set next ""
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "beq_part"} {
      set next [$pin getInst]
    }
  }
  if {$next eq ""} {
    utl::error FLW 960 "[$inst getName] does not drive a partition's scan_in directly."
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$next findITerm core_clk] getNet]
  incr moved

  # A tree buffer left without loads goes too
  if {[llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    utl::info FLW 962 "Removing [$driver getName], which clocked only [$inst getName]."
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}
if {$moved != 56} {
  utl::error FLW 961 "Moved the clock of $moved lockup latches between partitions, not 56."
}
utl::info FLW 963 "$moved lockup latches now clocked at the next partition's clock pin."

# Constraints with the tree built
# The port budgets now count from the mean clock arrival at the top's registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(SLICE_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Setup and hold repair
# The tree builder puts the clock gates on the partitions' macro tree, so a shift path from a free register into a
# gated one shares only the root and gets no reconvergence credit, and over 3,000 endpoints need hold delay. The
# platform bars the HB delay cells with every other *xp* cell. We free them here, since one gives several times a
# BUFx2's delay for its area, and allow more buffers than the stock fifth of the design.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
