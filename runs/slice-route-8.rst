slice-route-8: the top rebuilt, and why its detailed route is slow
==================================================================

slice-route-8 is the top built again from an empty build folder on a new
machine, on part-route-6's views, with the committed scripts and eight
threads. Synthesis, floorplan and placement took 4.5 minutes. The tree stage
inserted 510 hold buffers and global route 117 more. Global route had no
overflow and 218,185 um of wire. It is not the same layout as slice-route-5,
whose views came from an earlier view step.

Detailed route
--------------

The router's first nine passes took 48 minutes on eight threads:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 9586.
    ...
    [INFO DRT-0195] Start 8th optimization iteration.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0195] Start 9th guides tiles iteration.
        Completing 10% with 88 violations.

The tenth pass then ran on one thread for 1 h 59 min and left 73, and the
eleventh, the last that the flow allows, left 59 after another 36 minutes:
3 h 23 min in all, with 59 violations for the repair stage. A backtrace of the
busy thread during the tenth pass shows one worker of the router's guides
flow in its maze search:

::

    drt::FlexGridGraph::search
    drt::FlexDRWorker::route_queue_main
    drt::FlexDR::guideTilesFlow
    drt::FlexDR::searchRepair

Once fewer than 100 violations are left, the router changes flow. Instead of
its small square tiles, each pass builds one worker on each global-route
guide that touches a violation, and merges guides of the same direction that
overlap, with no bound on the size of the result. In the spine a guide can be
as long as its net, and many nets are long. At placement 917 nets of the top
span more than 60 um in x and 353 more than 100 um, among them the repair
buffers' two-pin nets of 110 to 146 um that carry the return bus to the east
end. The merged workers then cover a long strip of the busiest part of the
spine, and one of them takes the whole pass. The earlier records saw the
same thing as slow sixth to ninth passes (slice-route-5, slice-leaves-1).

Rebuilding the tenth pass's workers from the guides of the nets named in the
report after the sixth pass (a script outside the flow, following the
router's rule of merging same-direction guides that overlap) gives one worker
of 105.5 x 9.1 um, from x = 164 um, over most of the spine's height, and a
dozen small ones.

The violations sit where the spine is fullest. At x = 212 um, 651 nets cross
the spine (counted from the pins' spans at global route), more than at any
other cut:

.. list-table:: Nets crossing x = 212 um
   :header-rows: 1

   * - Nets
     - Count
   * - driven by ``u_spine`` (broadcast to the partitions, return bus)
     - 195
   * - repair buffers' nets (``place*``)
     - 122
   * - the ingress ring's gated slot clocks
     - 101
   * - inside ``u_ingress``
     - 94
   * - other
     - 139

The specification sized the spine for 322 wires at the busiest cut, between
columns 0 and 1. The ingress ring spreads from x = 100 to 260 um rather than
sitting at the west end, and its 24 slot trees cross every cut of that range.
The 88 violations after the ninth pass lie at x = 210 to 239 um, most of them
where the broadcast wires on M4 and M6 meet the pads of the supply via stacks
of the strap column at x = 216.3 um.

Trials
------

- slice-route-9: the spine's M5 straps at 10.8 um instead of 5.4 um (six
  threads). The first six passes read 8,474, 1,727, 1,334, 265, 161 and 81
  violations, the seventh was a guides pass and stalled in the same way, and
  the run was stopped. Halving the straps does not avoid the slow flow.
- slice-route-10: the repair of long wires before detailed placement
  (``repair_design -max_wire_length 60``), which put 606 buffers on 485 nets,
  so that no signal guide of the spine runs much past 60 um (six threads).
  The tree stage needed 488 hold buffers and global route 80, with 219,416 um
  of wire and no overflow, and the setup margin after the tree fell from
  +33.0 to +9.4 ps. The first seven passes read 10,295 to 89 violations in
  about 45 minutes. The same rebuild of the workers gives none longer than
  67 um and none taller than 4 um, yet the first guides pass still ran for
  over half an hour on one thread, and the run was stopped. Long guides are
  part of the cost but not all of it, so this change is not kept either.

- slice-route-11: no M5-to-M8 via stacks (nor their M6 and M7 pads) in the
  spine from x = 195 to 250 um, taken out after the grid is built (eight
  threads). This is not a usable grid: the floorplan's drop estimate reads
  6.0% against the top's 2.0% share, and ``make slice-ir-estimate`` now fails
  on it. It shows what the stacks cost the router. The first passes read
  9,153, 1,901, 1,553, 191 and 92 violations (slice-route-8: 9,586, 2,635,
  2,115, 502 and 256), and the guides passes that followed took 4.5 to 5.5
  minutes each (80, 73, 72 violations) instead of two hours. A stubborn-tiles
  pass then left 8 and the last pass 1: 57 minutes for the whole route,
  against 3 h 23 min and 59 violations. After the sixth pass the violations
  sat on both sides of the cleared window, at x = 160 to 170 and 220 to
  230 um, and 37 of 80 still named a supply net.

- slice-route-12: the same window, with the stacks of every third strap kept
  (two straps in three lose theirs). The drop estimate reads 1.24% on VDD and
  1.35% on VSS, within the share (1.19% and 1.22% with every stack). The
  first six passes read 9,418, 2,377, 1,713, 333, 143 and 83 violations, so
  the route reached the guides flow three passes earlier than slice-route-8,
  but its first guides pass still ran for over 35 minutes on one thread, and
  the run was stopped.

- slice-route-13: every stack kept except those on the two middle M8 straps
  of the spine (VDD at 167.865 um and VSS at 170.465 um), over the whole
  spine, so that its middle 7.5 um hold no M6 pad (four threads). The drop
  estimate reads 1.55% on VDD and 1.78% on VSS. Global route gained only 682
  M6 resources, since the pads are 0.054 um wide. The first five passes read
  8,836, 2,167, 1,678, 249 and 68 violations; the guides passes then took 21,
  23 and 23 minutes on one thread (56, 38 and 15 violations left), and the run
  was stopped in a stubborn-tiles pass. Shorter than slice-route-8's two
  hours, but still the larger part of the route.

- slice-route-14: stacks from M5 to M8 in the spine only on the M8 strap next
  to each spine edge, the VDD strap at 162.665 um and the VSS strap at
  175.665 um, so that no M6 pad stands between y = 163.6 and 176.3 um. With
  the 0.12 um M5 straps this put the drop estimate at 3.62%, and with
  0.216 um straps at 2.34%; with 0.408 um straps, whose rail vias are held to
  two columns, it reads 1.72% on VDD and 1.51% on VSS. On four threads the
  first five passes read 8,990, 1,864, 1,411, 111 and 21 violations in
  31 minutes, the guides passes took 16 to 18 seconds, a stubborn-tiles pass
  7 minutes, and the route ended after 41 minutes with 5 violations for the
  repair stage (slice-route-8: 3 h 23 min on eight threads, 59 left).

The supply stacks over the busiest part of the spine were thus the cost of the
slow passes. Their M6 and M7 pads, at every strap column and on every M8
strap, take tracks from the broadcast and return wires where the spine is
fullest, and the guides workers there had to route around them. Thinning them
evenly (slice-route-12) or clearing only the middle of the spine
(slice-route-13) shortened the passes but left them long. Clearing everything
between the edge straps, with wider M5 straps to carry the current to the
edges, removes the slow passes, and the scripts now build that grid
(flow/beq_slice/pdn.tcl and post_pdn.tcl). The floorplan that they build is
the same, byte for byte, as slice-route-14's.

To GDS, and the first whole sign-off run
----------------------------------------

The repair stage (``flow/beq_slice/eco_route.tcl``) took the 59 violations
on, removed 22 supply stacks that they named and one beside an edge pin, and
rerouted 893 nets. Its router passes read 4,761, 706, 556 and 94 violations
in 11 minutes; two guides passes then took 34 and 25 minutes on one thread,
seven more about a minute each, and a stubborn-tiles pass cleared the last
11: 1 h 28 min for the stage. With the final stages, ``make slice-final`` took
5 h 25 min on eight threads.

The whole sign-off run (43.5 minutes on eight threads) gave SIGNOFF FAIL on
one check; drc (232 of 1,156 windows), lvs, ir, slack and every other check
passed:

::

    FAIL  electrical   11 of 13 items passed, 132 s
          fail slew/func/SS: 4 pins over; worst u_egress/g_slot[1].slot_data[7]$_DFF_P_/D 0.338 ns (at most 0.32)

The timing repair stage after the first final report (``eco_timing.tcl``)
had repaired six nets to 5% under the limit; after their rerouting and a new
extraction four pins stood at 323 to 338 ps. Its figures were setup +11.8 ps
at SS and hold +5.0 ps at FF. The run's figures were not kept in
runs/signoff.csv, which still holds slice-leaves-1's.

Two more repair rounds on this database showed why the stage's own results
vary:

- Aiming 15% under the limit, the repair put an HB1xp67 delay cell on a long
  wire (668 ps after routing) and left setup at -287 ps of total slack. The
  stage's session reads the Liberty without the flow's list of cells not to
  use.
- Run again from the filled route with the buffers held to BUFx2, x3, x4f
  and x6f, the repair left a BUFx6f at x = 177 um driving nine loads at
  x = 274 to 279 um: 511 ps after routing, and setup at -82.9 ps. In that
  session the nets are timed on the extracted parasitics, and a net that a
  new buffer creates has none, so the repair counts it as free of wire.

The stage now runs a second slew pass on wires estimated from the placement
(``eco_timing.tcl``). Neither database was judged again.
