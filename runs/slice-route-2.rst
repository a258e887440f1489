Slice routed to GDS
===================

The top was built again from synthesis on the routed partition's views, with
the RTL of the second review (held resets and paired weight halves) and four
changes to its floorplan and scan, and taken through detailed routing, a
scripted repair stage and the final report. The runs below are in the order
they were made.

Floorplan and scan
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Reason
   * - Column pitch 84.384 um, on the M5 track grid
     - ``place_macro`` had moved partitions 3 and 7 onto the grid, 12 nm
       beyond the die. The die is now 335.340 um wide.
   * - South row from east to west (partition 4 under partition 3)
     - The chains pass the partitions in index order, and the step from
       partition 3 to 4 crossed the whole die.
   * - A lockup latch after every partition (64 in all)
     - The specification asks for one wherever a chain leaves a partition.
       ``make scan-shift-slice`` traces eight latches on each core chain.
   * - M5-to-M8 via stacks in the spine held to four cut rows
     - See global route below.

Global route
------------

The first global route of the new placement (slice-grt-5) overflowed by 86
tracks, 56 of them on M6, in 53 gcells. Every overflowed gcell but three lay
in a column of the spine's M5 straps. A full stack from a 0.12 um M5 strap to
a 1.6 um M8 strap leaves an M6 and an M7 shape 1.6 um tall, which closes about
25 M6 tracks. With each stack held to four rows of cuts (0.288 um), the next
run (slice-grt-6) had no overflow, and M6 gained 8,800 tracks of capacity.

Its timing showed the partition-to-partition lockup latches 44 ps short of
setup at SS in the functional mode. The tree builder had put the latches on
the top's register tree, about 200 ps after the next partition's clock pin, and
the partition's view still times ``scan_in`` against its clock in that mode.
Each of the 56 latches is now clocked after the tree from the net at the next
partition's clock pin (``post_cts.tcl``). After global route (slice-grt-7) the
worst flop endpoint had +10.8 ps at SS, the latches borrowed up to 66 ps, and
hold was +10.0 ps at FF, with no overflow. These figures come from one-corner
sessions with global-route parasitics.

Detailed route and repair
-------------------------

The first detailed route (slice-route-1) reached 40 violations at its seventh
pass and held there at about three minutes a pass, so it was stopped. They sat
in M5 strap columns, at the north-west corner of partition 5 and at the east
edge. The router now stops after ten passes. The second route (slice-route-2)
ended with one violation: ``est_user[1]`` shorted to a VSS via stack of the
east edge's last M5 strap, which stands 0.11 um inside the estimate link's M6
pins. The repair stage (``make slice-eco``, flow/beq_slice/eco_route.tcl)
removes every supply stack within 0.3 um of an M6 pin, two in all (east and
west edge), rips up the nets that the router's report names or that have a pin
within 1 um of a violation, and routes them again. It left 0 violations.

Timing repair stage
-------------------

The first final report, with extracted parasitics, and the first whole
sign-off run on it showed four faults that the flow's repair had not seen.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Found
     - Cause
   * - ``test_mode`` at 1.39 ns slew, 94 pins over 320 ps at SS
     - The flow's SDC holds ``test_mode`` by case analysis, so repair left
       its net, which reaches all eight partitions and the four reset
       synchronizers, without a buffer.
   * - Lockup latch clocks at 244 ps slew at TT
     - Each latch hung on the net of the next partition's clock pin, up to
       40 um away along the partition's edge.
   * - ``scan_out[8]`` driven straight from a flop
     - The config chain was stitched to the port after placement had
       buffered the ports.
   * - Hold at FF down to -6.1 ps, 70 endpoints
     - Shift paths between the ingress ring's gated slot trees, whose
       arrivals differ by about 100 ps.

The repair stage (flow/beq_slice/eco_timing.tcl) reads the final database and
SPEF, buffers ``scan_out[8]``, gives each partition's eight entry latches one
clock buffer, repairs slew and capacitance with the case analysis on
``test_mode`` lifted (20 cells resized, 13 buffers), repairs hold with a 5 ps
margin (194 delay cells), legalizes only new and resized cells and routes the
230 changed nets again. The router ended with 0 violations, and the final stage
ran again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 335.340 x 339.930 um, channels 2.196 um
   * - Top cells after the repair stage
     - 15,394 (3,064 core and 451 config registers, 64 lockup latches, about
       3,200 hold delay cells)
   * - Setup, sign-off
     - passes at SS, TT and FF in both modes, worst +14.3 ps at SS on a
       lockup latch that borrows
   * - Hold, sign-off
     - misses on ``g_part[7].u_part/res_data[20]`` to
       ``u_spine/ret_data[188]`` by 3.8 ps at SS and 9.3 ps at FF (2 to 3
       endpoints of 8,040)
   * - Slew, sign-off
     - 38 pins over 320 ps at SS, worst 357 ps at a mid-spine driver; clock
       slew 92 ps at TT against 60 ps at 31 of 3,515 clock pins
   * - Static IR drop, sign-off
     - 0.56% on VDD and 0.70% on VSS against 2.0%, on the unmuted workload
       with the bumps as pad footprints (an estimate, since the banks have a
       typical view only)
   * - Flat timing (``make flat-timing``)
     - setup passes in both modes at SS and FF; hold -18.9 ps at SS and
       -19.7 ps at FF at the spine's return registers, and -6.2 ps at FF
       inside partition 5
   * - Scan shift (``make scan-shift-slice``)
     - PASS on the final netlist and on the routed netlist before the repair
       stage: 9 chains, 18,451 flops, 8 lockup latches on each core chain,
       4,518 cycles in 88 and 84 minutes
   * - Four-state (``make fourstate-netlist``)
     - PASS on the routed netlists of both levels

This run's worst paths, flat timing and targets were kept as excerpts until
release 1.1; runs/excerpts/ now holds those of release 1.1's clean run
(worst_paths.txt, beq_slice_flat_timing.txt, beq_slice_final_targets.txt),
each naming its run and commit.

Whole sign-off run
------------------

``signoff run signoff/beq_slice.toml`` ran whole on the repaired database (54
minutes, 8 threads) and gave SIGNOFF FAIL. Most failures were rows of
signoff/pending under which nothing failed any more, and those rows are gone.
A second run of the cheap checks (structure, crossings, placement, grid,
levels, record) after the settings below passes all but record.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Check
     - Verdict
     - Figure or reason
   * - lock, size, design, bench, coverage, mutants, goals
     - pass
     - 11,291 cells at synthesis, 222,479 in all levels; latency 33
   * - placement, grid, macros, routing, parasitics, corners, lvs
     - pass
     - LVS traces the top's metal to the cells' and partitions' pins
   * - sdc, constrained, exceptions, gatesim, crossings, levels
     - pass
     - crossings and levels after the settings below
   * - power
     - pass
     - 249.5 mW, of which 242.7 mW in the eight partitions (an estimate)
   * - ir
     - pass
     - 0.70% on VSS and 0.56% on VDD against 2.0% (an estimate)
   * - structure
     - pass
     - after packet bits 55:40 were listed as unread inputs
   * - slack
     - open
     - setup +14.3 ps at SS; hold -3.8 ps at SS, -9.3 ps at FF
   * - electrical
     - open
     - 38 pins over the 320 ps slew limit at SS
   * - clocks
     - open
     - clock slew 92 ps at TT at 31 pins against 60 ps; skew 245 ps
   * - equiv, rtl
     - open
     - 56 partition scan_in pins behind lockup latches differ
   * - drc
     - open
     - 480 V7 spacing and 176 V7 width markers where two grids' via arrays
       meet near x = 81.3 um; 232 of 1,156 windows were checked
   * - record
     - open
     - no recorded run, since figures are not final

The settings changed after the run: the shift mode's reset crossing entry went,
since shift now holds both resets released by case analysis, and the
partitions' scan_in pins could not be named under ``[[inserted]]`` ports (the
command takes only top ports there).

What comes next
---------------

- A second pass of the repair stage, or a larger hold margin at the tree,
  for the last hold misses, and buffering of the mid-spine broadcast for its
  slew.
- The lockup latch of each chain inside the partition, after its last flop,
  so that the top's wiring equals the RTL and the functional comparison
  closes. That needs a build of the partition.
- A hold margin of 25 ps in the partition, since flat timing reads its hold
  14 ps worse than the partition alone.
