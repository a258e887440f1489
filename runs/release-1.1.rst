Release 1.1: clean runs of make signoff
=======================================

Release 1.1 changes the top's flow and the hand-off views only: the top's
register branch is built before the tree builder (Tolentino-BEQ slice
specification, Clock tree), the chains are ordered after the balance (Scan),
and the slice's LEF and Liberty are written so that a chip can route to its
pins and time it (Integration guide, Hand-off views). The partition, its
views and its ECO stay as in release 1.0.

First clean run (release-1.1-run-1): failed at the top's setup
--------------------------------------------------------------

``make signoff`` ran in a fresh clone of commit b1ba4a1 with an empty build
folder, from 02:58:47 UTC on 2026-12-23, with nothing else on the machine.
It was stopped at 05:41, after the top's whole sign-off run had failed its
slack check, since the release could no longer pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at (UTC)
   * - partition synthesis
     - 03:00
   * - partition to GDS
     - 03:47 (48 minutes from the start)
   * - partition views, one corner a session
     - 03:51
   * - top synthesis, placement, tree step, global route
     - 03:54, 03:58, 04:00, 04:05
   * - top detailed route
     - 04:47 (42 minutes)
   * - top's repair stages after routing and its GDS
     - 05:19 (2 h 21 min from the start)
   * - partition sign-off; ECO partition sign-off
     - 04:19; 05:10
   * - top sign-off: slack fails at 357 s of the run
     - about 05:26

What it gave before it stopped:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - beq_part, ``signoff run --release``
     - SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
       levels, faults); setup +19.2 ps at SS, hold +20.2 ps at FF,
       30.42 mW, static drop 0.70% (estimates)
   * - beq_part_eco, ``signoff run --release``
     - SIGNOFF PASS, 30 passed; setup +19.2 ps, hold +21.4 ps, 30.44 mW
   * - scan shift, partition, base and ECO
     - PASS, 8 chains of 478 and of 480 bits
   * - ``make targets-part``
     - PASS, 0 of 14 lines failed
   * - beq_slice, ``signoff run --release``
     - slack FAIL: setup -3.15 ps at SS (func), 1 of 7,916 endpoints,
       ``u_decoder/fraction[2]`` to ``u_replay/threshold[3]``; worst hold
       +5.3 ps. The 21 checks that had ended before the run was stopped
       passed, among them equiv, rtl, lvs, gatesim, electrical, clocks, ir
       and mutants; drc, goals and record had not ended.

The partition's netlists are the same as those that slice-route-16 was built
on (sha256 of each 6_final.v, base and ECO), so its figures equal release
1.0's.

Why the top missed setup
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's path (build/signoff/beq_slice_full/timing/func/SS/setup.rpt)
is launched by a register on a west leaf at 460.8 ps (late, derated) and
captured by one on an east leaf at 398.9 ps (early), which the reconvergence
credit of 25.6 ps only partly gives back. Its data path is 856 ps long, 135 ps of it in one ``INVx1`` (``u_decoder/_0889_``) that drives
eight loads with 109 ps of slew. The flow's repair stage after routing
(``flow/beq_slice/eco_timing.tcl``) read the same path at -2.83 ps in its
first round and -3.15 ps in its second, equal to the sign-off's figure, but
it repaired only slew, capacitance and hold. The flow's setup repair before
it works on estimated wires with a margin of 10 ps, and this path lost more
than that to routing. In slice-route-16, on the same placement with BUFx12f
pads in place of pad copies, the same path had +7.4 ps.

The fix (commit after b1ba4a1): the repair stage after routing now repairs
setup too, on the extracted parasitics, 5 ps above zero, by sizing and
buffering with the cells that the flow may use, before its hold repair. A net
whose cell is resized is routed again, as a net whose pins moved.

The fix on this run's top (slice-route-17)
------------------------------------------

slice-route-17 is a copy of this run's top as detailed routing left it
(5_2_route.odb), on which ``make slice-final`` ran again with the new repair
stage, on eight threads, in 39 minutes. Its first round read -3.15 ps at SS
and resized ``u_decoder/_0889_`` from ``INVx1`` to ``INVx2``, after which the
second round read +13.97 ps at SS and +5.35 ps of hold, and changed nothing.

Its checks, on the same build folder as the first run's partitions:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - beq_slice, ``signoff run --release``
     - every check that ended passed, among them slack (33 of 33 items),
       equiv, rtl, lvs, gatesim, electrical, clocks, ir and mutants; drc,
       goals and record had not ended when the machine was shut down, and
       the build folder was lost with it, so no verdict was given
   * - ``make flat-timing``
     - PASS: func setup +14.0 ps at SS, hold +5.3 ps at FF; shift setup
       +706.8 ps, hold +5.3 ps
   * - ``make fourstate-netlist``
     - PASS at both levels
   * - ``make scan-shift-slice``
     - PASS, 9 chains of 4,544 bits
   * - ECO top, ``make slice-eco-layout``
     - 25 minutes, 29 patch cells, no repair cell, 0 router violations; its
       sign-off had not ended

Register tree of the first run
------------------------------

``make targets-slice`` on the first run's routed top (its bench lines could
not be read, since its sign-off run did not end):

- the top's registers spread over 116.8 ps at SS (385.9 to 502.7 ps), late
  arrivals within 56.4 ps; the free registers alone over 86.6 ps, late
  arrivals within 26.1 ps (targets about 85 and 22 ps: missed);
- skew beyond a partition's own range 12.2 ps at SS and 4.8 ps at FF
  (target about 25 ps: met);
- 315 leaves of 5 to 24 sinks, each at most 23.7 um across (met); six stages
  from the split to every register (pass);
- the worst register clock pin 36.2 ps at TT routed (target under 60 ps:
  met);
- 325 hold cells, on 119 link input, 37 functional and 166 scan link paths.

Where the routed spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-off reading of both builds of the new tree gives each of the 315
leaves' mean late arrival at SS, once at the tree step (4_cts.odb, clock
wires estimated on M5 as the tree step estimates them) and once on the routed
top (6_final.odb with its SPEF). The reading script is not part of the
repository. Routed, every leaf comes later than its estimate, and the
balance, exact at the tree step to 19.7 ps (slice-route-16) and 18.8 ps
(release-1.1-run-1) from the earliest leaf to the latest, leaves the routed
leaves 46.5 ps and 55.3 ps apart. By the cell above the leaves' branches:

.. list-table::
   :header-rows: 1

   * - Parent
     - Leaves
     - Routed less estimated, slice-route-16
     - Routed less estimated, release-1.1-run-1
   * - egress slot gates
     - 32
     - +18.4 to +23.9 ps (mean +21.3)
     - +22.5 to +29.2 ps (mean +25.9)
   * - group buffers of free registers
     - 47
     - +18.7 to +38.9 ps (mean +28.0)
     - +22.5 to +42.4 ps (mean +34.2)
   * - response FIFO gates
     - 8
     - +26.5 to +28.9 ps (mean +27.3)
     - +34.1 to +36.3 ps (mean +34.9)
   * - ingress ring slot gates (``ICGx8DC``)
     - 228
     - +39.5 to +55.6 ps (mean +46.9)
     - +44.2 to +64.4 ps (mean +50.7)

The difference follows the length of a leaf's clock path, the sum of the
half-perimeters of its nets from ``clock_top`` down, 325 to 498 um: a straight
line fits it at 0.19 ps/um (r = 0.92) in slice-route-16 and 0.17 ps/um
(r = 0.87) in release-1.1-run-1. The ring slots' gates each drive two or three
branch buffers over a net of 76 to 116 um half-perimeter through the crowded
ingress region, and they hold most of the leaves, so the other leaves end up
early. Had the balance added slice-route-16's line to each leaf's estimate,
the first run's routed leaves would have lain within 36.2 ps rather than
55.3 ps (the same reading), which would bring the spread from 116.8 ps to
about 98 ps if nothing else moved, still above the 85 ps target. That balance is the third build below.

Third build: leaves balanced on a routed wire model (slice-route-18)
--------------------------------------------------------------------

slice-route-18 took the placed top of release-1.1-run-2 (3_place.odb,
the same placement) and ran the tree step, global route, detailed route and
the repair stages after it on eight threads, with one change to the leaf
balance (``flow/beq_slice/clock_balance.tcl``) that is not kept: each leaf's
estimated mean arrival was taken plus 0.18 ps for each um of its clock path,
the mean of the two fits above, and the leaves were padded to the latest on
that measure. The balance against the partitions kept the plain estimates.

At the tree step the leaves' clock paths came to 298.2 to 462.0 um; the
balance added 162 shared pads and 115 leaf pads (113 and 101 in release-1.1-run-2
and two delay buffers at ``clock_top`` left the top +5.0 ps from its aim
(-7.6 ps in release-1.1-run-2). The tree step's hold repair inserted 472 cells
(387). Global route: no overflow, 217,814 um. Detailed route left 7
violations, which the repair stage cleared; the repair stages' second round
read setup +15.4 ps at SS and hold +7.0 ps.

``make targets-slice`` on its routed top (its bench lines unread, since no
sign-off ran on it):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1-run-2, the same placement
     - slice-route-18
   * - top registers' spread at SS, derated
     - 116.9 ps
     - 108.4 ps (391.8 to 500.2)
   * - late arrivals within, SS
     - 56.4 ps
     - 40.5 ps
   * - free registers: spread, late arrivals within
     - 86.4 ps, 26.0 ps
     - 91.1 ps, 30.7 ps
   * - skew beyond the partition's range, SS / FF
     - 12.3 / 4.6 ps
     - 32.9 / 14.4 ps
   * - worst register clock pin, TT
     - 36.2 ps
     - 36.3 ps
   * - hold cells (link input, functional, scan link paths)
     - 325 (119, 37, 166)
     - 333 (118, 38, 169)

The model took 16 ps off the late arrivals and 8 ps off the spread, and
missed both targets. The gated leaves moved towards the free ones, but the
free leaves spread further, since the model gave their group buffers' short
paths too little, and the top as a whole landed later against the partitions
(+5.0 ps at the tree step, where release-1.1-run-2's tree stood at -7.6 ps: the
two delay buffers at ``clock_top`` are a step of about 12 ps), which took the
skew beyond the partitions' range at SS from 12.3 to 32.9 ps, over its
25 ps target. A straight line in path length leaves about a third of the
leaves' routed spread unexplained (r = 0.87 to 0.92), and the derates alone
take about 63 ps of the 85 ps (doc/design_review.rst, L2).

Three builds of the new tree, each on a founded change, miss the spread
target: slice-route-16 (108.6 ps), release 1.1's clean runs (116.8 and 116.9 ps) and
slice-route-18 (108.4 ps). The target stays listed with the best figure,
108.4 ps, and the cause above; the release keeps release-1.1-run-2's tree, whose
skew against the partitions meets its target at SS and FF.

Release 1.1's clean run (release-1.1-run-2)
-------------------------------------------

``make signoff`` ran in a fresh clone of commit 796c983 (the repair stage
after routing with its setup repair) with an empty build folder, from
06:56:33 UTC on 2026-12-23, on a new machine, with the clean-clone CI run
(18 min) beside it for its first 18 minutes and slice-route-18 beside it from
07:54. Every stage below passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at (UTC)
   * - partition to GDS; its views
     - 07:43; 07:46
   * - top placement, tree step, global route
     - 07:51, 07:53, 07:56
   * - top detailed route (8 violations, cleared by the repair stage)
     - 08:46 (50 minutes)
   * - top's repair stages after routing and its GDS
     - 09:26 (2 h 30 min from the start)
   * - whole sign-off runs: partition, ECO partition, top, ECO top
     - 08:14, 09:14, 10:19, 10:50
   * - ECO top's GDS
     - 09:57

``make signoff`` ended with exit status 0 at 11:54:33, after 4 h 58 min
(297 min 59 s), and ``make handoff`` built 37 files. The partition's netlists
are release 1.0's again, base and ECO.

The four whole runs, each ``signoff run signoff/NAME.toml --release``, with
the record check passing against runs/signoff.csv as committed (the top's
figures are within 2% of slice-route-16's rows):

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup, SS
     - Hold, FF
     - Power (estimate)
   * - beq_part
     - SIGNOFF PASS, 29 passed
     - +19.2 ps
     - +20.2 ps
     - 30.42 mW
   * - beq_part_eco
     - SIGNOFF PASS, 30 passed
     - +19.2 ps
     - +21.4 ps
     - 30.44 mW
   * - beq_slice
     - SIGNOFF PASS, 30 passed
     - +14.1 ps
     - +5.3 ps
     - 249.91 mW
   * - beq_slice_eco
     - SIGNOFF PASS, 31 passed
     - +14.1 ps
     - +5.2 ps
     - 250.10 mW

The top's verdict lines are in excerpts/beq_slice_signoff.txt and the worst
path of each mode and corner at both levels in excerpts/worst_paths.txt.
The top's repair stage after routing read setup +14.1 ps and hold +5.3 ps in
its second round, the figures of slice-route-17: this run's top repeats
slice-route-17 to within 0.2 ps on every clock figure below.

Its own checks, all passing:

- scan shift: partition 8 chains of 478 bits (480 in the ECO), top 9 chains
  of 4,544 bits in both revisions;
- four-state on the RTL and on the routed netlists of both levels of both
  revisions;
- flat timing, both revisions, both modes, SS and FF: func setup +14.1 ps at
  SS, hold +5.3 ps at FF (ECO +5.2 ps); shift setup +706.8 ps, hold +5.3 ps
  (excerpts/beq_slice_flat_timing.txt);
- ``make targets-part``: 0 of 14 lines failed; ``make targets-slice``: 0 of
  56 lines failed, 2 design targets missed (the spread and the late
  arrivals, excerpts/beq_slice_final_targets.txt);
- the via-name check (1 name shared by the top and the partition, alike);
- the slice's views: ``slice-view-check`` within 2.0 ps of flat timing at
  SS, TT and FF in both revisions, and ``slice-view-check-bad`` failing on the
  view written from the partitions as macros (516 differences beyond 2 ps);
- the slice's LEF: ``slice-lef-check`` routed 227 nets from the wrapper's
  ports to the slice's pins with no violation, every supply pin reachable,
  in both revisions;
- the ECO budget: 64 of 150 in the partition, 29 of 50 at the top.

The sign-off's shift-mode timing clocks the gated registers behind their
gates, which release 1.0's records had listed as unread until its second
clean run: this run's
``build/signoff/beq_part_full/timing/shift/FF/hold.rpt`` passes through
``user[0].datapath/column[2].weight_part[1].beam_part[0].multiply/operand_gate/gate/GCLK (ICGx1_ASAP7_75t_L)``,
and ``build/signoff/beq_slice_full/timing/shift/FF/hold.rpt`` through
``u_egress/g_slot[8].u_icg/gate/GCLK (ICGx4_ASAP7_75t_L)`` and
``u_egress/g_slot[7].u_icg/gate/GCLK (ICGx4_ASAP7_75t_L)``.

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are from its release run and slice-route-15 (the same
top); release 1.1's from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``make signoff`` wall time
     - 4 h 56 min
     - 4 h 58 min
   * - top registers' spread at SS, derated (target about 85 ps)
     - 172.1 ps
     - 116.9 ps
   * - late arrivals within, SS (target about 22 ps)
     - 108.6 ps
     - 56.4 ps
   * - skew beyond a partition's range, SS / FF (target about 25 ps)
     - 93.8 / 73.6 ps
     - 12.3 / 4.6 ps
   * - worst register clock pin, TT routed (target under 60 ps)
     - 40.6 ps
     - 36.2 ps
   * - hold cells on the routed top, by the targets script's count (link
       input, functional, scan link paths)
     - 513 (118, 95, 281); the flow inserted 696
     - 325 (119, 37, 166); the flow inserted 387 at the tree step and 18 at
       global route
   * - top cells, synthesis / placed
     - 11,291 / 13,420
     - 11,291 / 13,040
   * - top setup at SS / hold at FF, sign-off
     - +23.4 / +4.9 ps
     - +14.1 / +5.3 ps
   * - slice power, unmuted workload (estimate)
     - 250.97 mW
     - 249.91 mW
