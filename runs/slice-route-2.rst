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

FINAL_RESULTS
