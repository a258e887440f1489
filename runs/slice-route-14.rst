slice-route-14: the top with the spine's supply stacks at its edges
====================================================================

slice-route-14 is the top built from synthesis with the supply grid of commit
780a64b: stacks from the M5 straps to the M8 mesh only on the M8 strap next to
each spine edge, and M5 straps 0.408 um wide (runs/slice-route-8.rst, Trials).
It stands on part-route-6's views, like slice-route-8. Routing ran on four
threads and the final stages on six.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - slice-route-14
     - slice-route-8
   * - floorplan drop estimate, VDD / VSS
     - 1.72% / 1.51%
     - 1.19% / 1.22%
   * - hold buffers at the tree, at global route
     - 481, 128
     - 510, 117
   * - global route
     - no overflow, 216,834 um
     - no overflow, 218,185 um
   * - setup, hold after the tree (SS, FF)
     - +39.6 ps, +8.8 ps
     - +33.0 ps, +9.95 ps
   * - detailed route
     - 41 min on 4 threads, 5 violations left
     - 3 h 23 min on 8 threads, 59 left
   * - repair stage
     - 8 min, 51 nets rerouted, 0 left
     - 1 h 28 min, 893 nets rerouted, 0 left
   * - synthesis to GDS
     - 1 h 21 min (4 and 6 threads)
     - 5 h 25 min (8 threads)

The router's passes read 8,990, 1,864, 1,411, 111 and 21 violations, and its
guides passes took 16 to 18 seconds each:

::

    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0267] cpu time = 00:00:24, elapsed time = 00:00:18

The five left lay at the die's west edge, where the repair stage took out two
rail stacks. The timing repair stage then found 8 pins over the slew limit
(worst 345 ps) and hold at -1.1 ps, and added 18 buffers and 3 hold cells.

The whole sign-off run
----------------------

On eight threads, 49 minutes. SIGNOFF FAIL on slack, lvs, drc and levels;
electrical, clocks, ir, routing, equiv, rtl and the function checks passed:

::

    FAIL  slack        29 of 33 items passed, 161 s
          fail hold/func/FF: -0.015267 ns (at least 0), u_spine/ret_data[28]$_DFF_P_/QN to u_ingress/g_slot[9].slot_data[5]$_DFF_P_/SI; 1 of 7976 endpoints miss
    FAIL  lvs          1 of 3 items passed, 504 s
          fail gds/cells: 1 cells differ between the GDS and the database: beq_part is not drawn as in its library

The deck (232 of 1,156 windows) found 65,913 markers of M5.AUX.3 (M5 may
not bend), 20,287 of M5.W.3 and 34 of M5.S.2, all outside the spine, where
the partitions stand, and levels found that no run of the partition's own
had judged the beq_part drawn in this GDS. Both follow from the lvs failure
below.

The hold miss is a scan link from a spine register on the register tree (281
ps at FF) to an ingress slot register behind its clock gate (346 ps), with 4
ps of wire between them. Before the timing repair stage that endpoint passed
by more than 5.3 ps; the stage's rerouting moved it.

The lvs failure comes from the GDS merge. pdngen names a generated via by
its layers, cuts and pitches, not by its enclosures. Under the top's 0.408 um
M5 straps, held to two cut columns, the rail via was VIA45_1_2_58_58, the
name of the partition's rail via under its 0.12 um straps. The final stage
streams the top's DEF and then reads the partition's GDS into the same
layout, and a cell of one name takes the shapes of both, so every rail via
inside the partitions gained the top's 0.408 um M5 enclosure. An XOR of the
beq_part cell against the partition's GDS shows 16,689 M5 polygons of
difference and none on other layers; the same XOR on the GDS of
slice-route-8's grid shows none. The rail vias now have three columns, whose name is the top's
own, and ``make slice-via-check`` compares every via name that the two DEFs
share. It fails on this run's DEF and passes on slice-route-8's.

A second round of the timing repair on a copy of this database, with the
stage as it then was (one slew pass), mended the hold miss with one delay
cell, but the buffer that it put on a long decoder
net left setup at -5.5 ps at SS in the flow's final report. That copy was
not signed off. The scripts now run the round twice.
