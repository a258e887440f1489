Runs
====

Every flow run that reached a stage worth judging, newest last. Timing is at
SS (0.63 V, 100 C) with 5% derates, 10% on the typical-only weight banks and
30 ps setup uncertainty. Before the clock tree the clocks are ideal and the
wires estimated from placement. Timing that involves the banks rests on their
typical-only Liberty, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 9 8 8 9 8 18

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Utilization
     - Area
   * - part-place-1
     - placement
     - 0 (+75.7)
     - 0
     - not run
     - not run
     - not run
     - 48.9%
     - core 81.1 x 162.0 um
   * - part-place-2
     - placement
     - 0 (+53.4)
     - 0
     - not run
     - not run
     - not run
     - 50.1%
     - core 80.0 x 160.1 um, 6,421 um\ :sup:`2` of cells
   * - slice-place-1
     - placement
     - 0 (+113.3)
     - 0
     - +13.4 (ideal clocks)
     - not run
     - not run
     - 45% of the spine rows
     - die 335.2 x 339.9 um

   * - part-route-1
     - detailed route
     - not judged
     - not judged
     - not judged
     - 0
     - 88 router violations
     - 51.6%
     - banks off the M4 track grid
   * - part-route-2
     - GDS, whole sign-off
     - 0 (+23.8)
     - 0
     - 0 (+7.6 at FF)
     - 0
     - 0 router, 84 deck (M5.W.3)
     - 51.6%
     - die 82.2 x 162.3 um, 3,756 um\ :sup:`2` of cells

   * - part-route-3
     - GDS, whole sign-off
     - 0 (+23.9)
     - 0
     - 0 (+7.7 at FF)
     - 0
     - 0 router, 0 deck
     - 51.6%
     - die 82.2 x 162.3 um, 826 hold buffers
   * - slice-place-2
     - placement
     - 0 (+173.0)
     - 0
     - +12.9 (ideal clocks)
     - not run
     - not run
     - 44.6% of the spine rows
     - die 335.2 x 339.9 um, routed partition views
   * - slice-grt-1 to 3
     - global route
     - not judged
     - not judged
     - not judged
     - thousands, then 815 on M6, then 9 gcells
     - not run
     - 57.9% of the spine rows
     - stopped
   * - slice-grt-4
     - global route
     - 0 (+125.8)
     - 0
     - +14.9 SS, +10.0 FF
     - 0
     - not run
     - 57.9% of the spine rows
     - 192,047 um of wire

   * - slice-place-3
     - placement
     - 0 (+23.4)
     - 0
     - +13.6 (ideal clocks)
     - not run
     - not run
     - not measured
     - die 335.3 x 339.9 um, held resets, lockup latches after every partition
   * - slice-grt-5
     - global route
     - not judged
     - not judged
     - not judged
     - 86, all but three gcells in M5 strap columns
     - not run
     - not measured
     - stopped
   * - slice-grt-6
     - global route
     - -44.0 (latches)
     - not judged
     - not judged
     - 0
     - not run
     - not measured
     - M5 to M8 stacks held to four cut rows
   * - slice-grt-7
     - global route
     - 0 (+10.8)
     - 0
     - +10.0 FF
     - 0
     - not run
     - not measured
     - latches clocked at the next partition's pin
   * - slice-route-1
     - detailed route
     - not judged
     - not judged
     - not judged
     - 0
     - 40 router violations after seven passes
     - not measured
     - stopped
   * - slice-route-2
     - GDS, whole sign-off
     - 0 (latches borrow)
     - 0
     - -9.3 at FF, 3 endpoints
     - 0
     - 0 router after the repair stages
     - not measured
     - 190,803 um of wire at global route, 3,006 hold cells
   * - part-route-4
     - GDS, whole sign-off
     - 0 (+20.6)
     - 0
     - 0 (+25.1 at FF)
     - 0
     - 0 router, 0 deck
     - 52.5%
     - lockup latches in the partition, 173 hold buffers; 3 slew misses
   * - part-route-5
     - GDS, whole sign-off (SIGNOFF PASS)
     - 0 (+26.8)
     - 0
     - 0 (+23.9 at FF)
     - 0
     - 0 router, 0 deck
     - 52.5%
     - slew margin 15%, 271 hold buffers
   * - slice-grt-8
     - global route
     - 0 (+44)
     - 0
     - +3.8 (estimated)
     - 0
     - not run
     - not measured
     - designed clock trunk, 208,105 um of wire, 497 hold cells
   * - slice-route-3
     - detailed route (trial)
     - not run
     - not run
     - not run
     - 0
     - 221 router; the repair stage read 48 after 15 passes when it was
       stopped
     - not measured
     - from the scripts before the last tree change, 438 hold buffers
   * - signoff-1
     - partition GDS
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router
     - not measured
     - ``make signoff`` from a clean checkout; synthesis took SLVT, stopped
   * - slice-route-4
     - GDS without repair stages
     - 0 (+45.4, diagnostic copy)
     - 0
     - 0 (+3.5 at FF, diagnostic copy)
     - 0
     - 176 router, 150 in one spine window
     - 95.7% of the die as placed cells and partitions
     - committed clock structure, 552 hold cells, 207,965 um of wire
   * - part-eco-2
     - ECO on part-route-5, GDS, whole sign-off
     - 0 (+27.7)
     - 0
     - 0 (+23.9 at FF)
     - 0
     - 196 router, 0 deck (36 of 153 windows)
     - 52.5%
     - 61 of 150 cells changed; SIGNOFF FAIL on frozen and record
   * - part-eco-4
     - ECO on part-route-5 (buffers only, clock rule off for the route), GDS, whole sign-off
     - 0 (+26.8)
     - 0
     - 0 (+23.9 at FF)
     - 0
     - 0 router, 0 deck (36 of 153 windows)
     - 52.5%
     - 64 of 150 cells changed; SIGNOFF PASS, recorded
   * - slice-route-5
     - GDS with repair stages, whole sign-off
     - 0 (+7.5)
     - 0
     - 0 (+5.1 at FF)
     - 0
     - 3 router, 0 after repair; deck PASS (232 of 1,156 windows)
     - 95.7% of the die as placed cells and partitions
     - padded, even spine; 773 hold cells, 216,602 um of wire; SIGNOFF OPEN, clocks and record open
   * - slice-eco-1
     - ECO on slice-route-5, GDS, whole sign-off
     - 0 (+7.0, flat timing)
     - 0
     - 0 (+5.1 at FF, flat timing)
     - 0
     - 0 router
     - 95.7% of the die as placed cells and partitions
     - 24 of 50 cells changed; equiv and gatesim FAIL, run stopped in drc
   * - slice-leaves-1
     - slice-route-5's route, long clock leaves cut, final stages again, whole sign-off
     - 0 (+8.2)
     - 0
     - 0 (+5.4 at FF)
     - 0
     - 0 router; deck PASS (232 of 1,156 windows)
     - 95.7% of the die as placed cells and partitions
     - 4 leaves cut into 15, worst clock pin 45.6 ps at TT; 787 hold cells; SIGNOFF PASS, recorded
   * - slice-route-6
     - trial: router stopped after five passes, then the repair stage
     - not run
     - not run
     - not run
     - 0
     - 100 router, 28 after 47 min of repair (stopped)
     - as slice-route-5
     - not kept
   * - slice-route-7
     - trial: the spine's M5 straps at 10.8 um, to the router's fifth pass
     - not run
     - not run
     - not run
     - 0
     - 97 router after five passes (stopped), against 100
     - as slice-route-5
     - 217,163 um of wire; not kept
   * - slice-eco-2
     - ECO on slice-leaves-1 with the new planner's check, GDS, whole sign-off
     - -1.4
     - -1.4
     - 0 (+5.3 at FF, flat timing)
     - 0
     - 0 router; deck not read yet
     - 95.7% of the die as placed cells and partitions
     - 28 of 50 cells changed; equiv, rtl, gatesim PASS; slack, clocks and frozen FAIL (frozen passes alone with the new exceptions)
   * - part-route-6
     - clean rebuild on a new machine, GDS, whole sign-off
     - 0 (+19.2)
     - 0
     - 0 (+20.2 at FF)
     - 0
     - 0 router, deck PASS
     - 52.5%
     - 66 minutes from an empty build; SIGNOFF PASS, record within tolerance
   * - part-eco-5
     - ECO on part-route-6, GDS, whole sign-off
     - 0 (+19.2)
     - 0
     - 0 (+21.4 at FF)
     - 0
     - 0 router, deck PASS
     - 52.5%
     - 64 of 150 cells changed; SIGNOFF PASS, record within tolerance
   * - slice-route-8
     - clean rebuild on a new machine, to GDS, whole sign-off run
     - 0 (+11.8)
     - 0
     - 0 (+5.0 at FF)
     - 0
     - 59 router after 3 h 23 min (the tenth pass alone 1 h 59 min), 0 after the repair stage (1 h 28 min); deck PASS
     - 95.7% of the die as placed cells and partitions
     - on part-route-6's views; 5 h 25 min to GDS; SIGNOFF FAIL on electrical alone (4 pins at 323 to 338 ps, limit 320)
   * - slice-route-9
     - trial on slice-route-8's scripts: the spine's M5 straps at 10.8 um, to the router's seventh pass
     - not run
     - not run
     - not run
     - 0
     - 81 router after six passes; the seventh, a guides pass, stalled (stopped)
     - 95.7% of the die as placed cells and partitions
     - not kept
   * - slice-route-10
     - trial: long wires repaired to 60 um before detailed placement, to the router's first guides pass
     - not run
     - not run
     - not run
     - 0
     - 89 router after seven passes; the eighth, a guides pass, ran over half an hour (stopped)
     - 95.7% of the die as placed cells and partitions
     - 606 buffers on 485 nets, 568 hold cells, 219,416 um of wire; setup after the tree +9.4 ps; not kept
   * - slice-route-11
     - trial: no M5-to-M8 stacks in the spine from x = 195 to 250 um, to detailed route
     - not run
     - not run
     - not run
     - 0
     - 1 router after 57 minutes; guides passes of about 5 minutes each
     - 95.7% of the die as placed cells and partitions
     - floorplan IR estimate 6.0% (over the 2.0% share); shows the stacks' cost, not kept
   * - slice-route-12
     - trial: the stacks of every third strap kept from x = 195 to 250 um, to the router's first guides pass
     - not run
     - not run
     - not run
     - 0
     - 83 router after six passes; the seventh, a guides pass, ran over 35 minutes (stopped)
     - 95.7% of the die as placed cells and partitions
     - floorplan IR estimate 1.24% / 1.35%; not kept
   * - slice-route-13
     - trial: no stacks on the spine's two middle M8 straps, to the router's stubborn-tiles pass
     - not run
     - not run
     - not run
     - 0
     - 15 router after eight passes; guides passes of 21 to 23 minutes (stopped)
     - 95.7% of the die as placed cells and partitions
     - floorplan IR estimate 1.55% / 1.78%; not kept
   * - slice-route-14
     - the spine's stacks only on its edge straps, M5 straps 0.408 um, to GDS, whole sign-off run
     - 0 (+5.7)
     - 0
     - -15.3 at FF
     - 0
     - 5 router after 41 minutes on four threads, 0 after the repair stage (8 min)
     - 95.7% of the die as placed cells and partitions
     - 1 h 21 min to GDS; IR estimate 1.72% / 1.51%; SIGNOFF FAIL on slack (one scan link), and on lvs, drc and levels from a via name shared with the partition
   * - slice-route-15
     - the committed grid, to GDS, whole sign-off run
     - 0 (+23.4)
     - 0
     - 0 (+4.9 at FF)
     - 0
     - 6 router after 38 minutes, 0 after the repair stage; deck PASS
     - 95.7% of the die as placed cells and partitions
     - 2 h 4 min to GDS on eight threads; SIGNOFF PASS on the repeated whole run, recorded; flat timing, scan shift, four-state and targets PASS
   * - slice-eco-3
     - ECO on slice-route-15 with part-eco-5's views, GDS, whole sign-off
     - 0 (+14.5)
     - 0
     - 0 (+4.9 at FF)
     - 0
     - 0 router, deck PASS
     - 95.7% of the die as placed cells and partitions
     - 29 of 50 cells changed; SIGNOFF PASS, 30 checks, recorded; flat timing, scan shift and four-state PASS
   * - release-1.0
     - ``make signoff`` from a clean checkout at 76a51df: both levels, both
       revisions, GDS, whole sign-off with ``--release``
     - 0 (+23.4 top, +19.2 partition, +14.5 ECO top)
     - 0
     - 0 (+4.9 at FF top, +20.2 partition)
     - 0
     - 0 router, deck PASS at every level
     - as part-route-6 and slice-route-15
     - SIGNOFF PASS at beq_part, beq_part_eco, beq_slice and beq_slice_eco;
       own checks PASS; 4 h 56 min
   * - clean-signoff-2
     - ``make signoff`` from a clean checkout at 2185359 on the replaced
       machine
     - 0 (as release-1.0)
     - 0
     - 0 (as release-1.0)
     - 0
     - 0 router, deck PASS at every level
     - as part-route-6 and slice-route-15
     - the same figures as release-1.0 at every level; top IR drop 1.07%,
       worst clock pin 40.6 ps; 4 h 9 min
   * - slice-cts-17 to slice-cts-24
     - the top's register branch built before the tree builder, at the tree
       step and, for slice-cts-23 and 24, the global route
     - 0 (+5.1 to +53.4)
     - 0
     - 0 (+6.8 to +9.6)
     - 0 at global route
     - not run
     - as slice-route-15
     - spread at SS 86.6 to 128.6 ps, hold cells 323 to 714; see
       slice-route-16.rst
   * - slice-route-16
     - the register branch of slice-cts-23 to GDS, sign-off run without
       ``--release``
     - 0 (+7.4)
     - 0
     - 0 (+7.1 at FF)
     - 0
     - 6 router, 0 after the first timing round
     - 95.6% of the die as placed cells and partitions
     - spread at SS 108.6 ps (172.1), skew within 15.1/5.0 ps of the
       partitions' range, 327 hold cells (696)
   * - release-1.1-run-1
     - ``make signoff`` from a clean clone of b1ba4a1; stopped once the
       top's sign-off slack check failed
     - -3.2 at the top's sign-off (partition +19.2)
     - -0.003
     - 0 (+5.3 at FF)
     - 0
     - 0 after the repair stages
     - as slice-route-16
     - partition and ECO partition SIGNOFF PASS with ``--release``; top to
       GDS in 2 h 21 min; see release-1.1.rst
   * - slice-route-17
     - release-1.1-run-1's detailed route, repair stages after routing run
       again with setup repair, sign-off run with ``--release``
     - 0 (+14.0)
     - 0
     - 0 (+5.3 at FF)
     - 0
     - 0
     - as slice-route-16
     - flat timing, four-state and scan shift pass; sign-off checks that ended
       passed, drc, goals and record did not end (machine shut down)
   * - release-1.1-run-2
     - ``make signoff`` from a clean clone at 796c983: both levels, both
       revisions, GDS, whole sign-off with ``--release``, views
     - 0 (+14.1 top, +19.2 partition, +14.1 ECO top)
     - 0
     - 0 (+5.3 at FF top, +20.2 partition, +5.2 ECO top)
     - 0
     - 0 router (8 before the repair stage), deck PASS at every level
     - 95.6% of the die as placed cells and partitions
     - SIGNOFF PASS at beq_part, beq_part_eco, beq_slice and beq_slice_eco;
       own checks PASS; spread 116.9 ps; 4 h 58 min; see release-1.1.rst
   * - slice-route-18
     - release-1.1-run-2's placement, tree step to final with the leaves
       balanced on a routed wire model (not kept)
     - 0 (+15.4)
     - 0
     - 0 (+7.0)
     - 0
     - 0 after the repair stage
     - as release-1.1-run-2
     - spread 108.4 ps, late arrivals 40.5 ps, skew beyond the partitions'
       range 32.9 / 14.4 ps; not signed off; see release-1.1.rst
   * - stream-power-1
     - both levels and both revisions rebuilt to GDS at 44b8eb3 (release
       1.1's RTL and scripts); whole sign-off with ``--release`` and the
       power window on the workload's stream
     - 0 (+14.1 top, +19.2 partition, +14.1 ECO top)
     - 0
     - 0 (+5.3 at FF top, +20.2 partition, +5.2 ECO top)
     - 0
     - 0 router, deck PASS at every level
     - as release-1.1-run-2
     - SIGNOFF PASS at beq_part, beq_part_eco, beq_slice and beq_slice_eco;
       power over the stream 41.93 mW partition, 344.40 mW slice, drop
       0.70% and 0.91%; see stream-power.rst

A WNS of 0 means that no endpoint fails, and the worst slack follows in
parentheses. The records below explain the runs that decided something.

- part-place.rst: the partition's core size and placement density.
- slice-place.rst: the top's floorplan, its placed timing and the IR-drop
  estimate at the floorplan (R8, R9).
- part-route.rst: the partition's clock tree, routing and first whole
  sign-off run.
- slice-route.rst: the top's clock tree and global routing.
- slice-route-8.rst: the top built again on a new machine, the cause of its
  slow detailed route (the supply stacks in the spine, where the router's
  guides flow works), the trials that found it, and its sign-off run.
- slice-route-14.rst: the top with the spine's stacks at its edges: detailed
  route in 41 minutes, and the via name that its GDS merge shared with the
  partition.
- slice-route-15.rst: the top on the committed grid, to GDS in two hours, and
  its sign-off run.
- slice-route-2.rst: the top routed to GDS, its repair stages, its whole
  sign-off run, flat timing and the scan shift on the routed netlist.
- slice-route-3.rst: the top's designed clock structure at global route, and
  a trial detailed route of it.
- slice-route-4.rst: the first route of the committed clock structure, its
  congested ingress window, the clash of buffer and net names, and the
  figures of a diagnostic copy.
- part-eco.rst: the ECO of the exact-product mask on the routed partition.
- slice-route-5.rst: the spread spine, the first top route to end clean, the
  supply stacks taken out of the router's way, and its whole sign-off run.
- slice-eco.rst: the ECO of the exact-product mask on the routed top.
- slice-leaves.rst: the long clock leaves cut on the routed top, its whole
  sign-off run, and two trials of a shorter detailed route.
- release-1.0.rst: one ``make signoff`` from a clean checkout, the release
  of both revisions at both levels.
- slice-route-16.rst: the top's register branch built before the tree
  builder, its trials at the tree step, the routed top and its checks.
- release-1.1.rst: the first clean ``make signoff`` of release 1.1, its miss
  of the top's setup and the repair stage that now repairs setup, that run's
  top with the new stage (slice-route-17) and its checks, where the routed
  clock spread comes from, the third build of the tree (slice-route-18), and
  release 1.1's clean run (release-1.1-run-2) against release 1.0.
- stream-power.rst: power and static drop over the workload's stream alone,
  at both levels and in both revisions (stream-power-1).
