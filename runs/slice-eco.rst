ECO of the exact-product mask on the routed top
===============================================

``make slice-eco-layout`` synthesizes the patched top over the ECO
partition's views, copies the changed cones into the routed top
(``flow/eco/slice_eco.tcl``), places only the new cells, routes only the nets
whose pins changed, and runs the flow's final report and GDS on the result.
At the top the patch adds the decoder's decode of opcode 0x8, its mask word
and the ``mask_pending`` flag. The partitions keep their master and outline,
and only their timing views and GDS change to the ECO partition's.

A first try on a renamed copy of slice-route-4 stopped when the new flop was
joined to its scan chain:

::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en_leaf_40

The top's ``scan_en`` leaves are dont_touch, so that repair keeps the tree.
The stage now lifts the flag while it connects the flop's SE pin and sets it
again after. That copy was used for nothing else.

slice-eco-1
-----------

The stage ran on slice-route-5 with part-eco-4's views, on six threads.

::

    [INFO FLW-1131] Patch: 22 cells added, 5 swept, 86 pins connected.
    [INFO FLW-1123] u_decoder/mask_pending$_SDFF_PP0_ clocked from clknet_leaf_6_clock_registers.
    [INFO FLW-1126] u_decoder/mask_pending$_SDFF_PP0_ takes u_beam_max/_0056_ and feeds the scan input of u_beam_max/beat_max\[2\]$_DFF_P_.
    [INFO FLW-1135] Repair added or resized 2 cells: wire2674 wire2675
    [INFO FLW-1140] Base cells resized: none
    [INFO FLW-1132] Routing again 28 nets whose pins changed, and the new nets.
    Number of violations = 396, 30, 27, 1, 0
    [INFO FLW-1133] 0 router violations after the change.

As in the partition, the slew repair may use buffers only, so no base cell is
resized. The five swept cells are the base's gates of the old opcode decode,
which the patch replaces. Sign-off's frozen placement counts a removed cell as
a change, so the configuration names them under ``except`` with that reason.
``make eco-budget-slice`` counts 24 cells added (22 patch cells and 2
buffers), none moved or resized, against the budget of 50.

The whole sign-off run of ``signoff/beq_slice_eco.toml`` on this result
passed frozen, slack, lvs, ir, routing, electrical and the function checks,
and found the patch wrong in one counter:

::

    PASS  frozen       7 of 7 items passed, 155 s
          note: placement: frozen.except allows 5 changes
    FAIL  equiv        5 of 6 items passed, 636 s
          fail registers: 14 of 3452 registers' next states differ from the synthesised netlist:
          u_decoder.packets_reserved[10], u_decoder.packets_reserved[11], ... and 9 more
    FAIL  gatesim      22 of 24 items passed, 768 s
          fail final/test=packets: fails from seed2: BENCH FAIL packets: status read of address 0x04:
          read 00000043, expected 0000003f
    OPEN  clocks       14 of 16 items passed, 605 s
          fail slew/func/TT: 81.413 ps (at most 60), u_egress/est_user[0]$_SDFF_PP0_/CLK; 31 of 3452 pins over

Bits 2 to 15 of the reserved-packet counter (status register 0x04) still count
opcode 0x8 in the layout, while bits 0 and 1 do not. The clock slew is the
base's (runs/slice-route-5.rst), with 31 pins over against the base's 22; which
9 were added was not read. The run was stopped during its drc check, so that
the base's run could end first, and gave no verdict. On the ECO netlists
``make flat-timing`` passes in both modes (setup +7.0 ps at SS, hold +5.1 ps
at FF), four-state passes at both levels, and scan shift flushes all 9 chains
of the top.

The planner's gap
-----------------

All sixteen counter bits were roots at first, because the new ``mask_pending``
flag changes the counter's enable. The planner's first substitution (the old
enable AND NOT ``mask_pending``) removed most of that difference. What was left
shows only when the opcode is 0x8 and every lower bit of the counter is one.
Among 4,096 random patterns that happened for bits 0 and 1 alone, so bits 2 to
15 left the roots, and the check after the patch, on another 4,096 random
patterns, could not see them either.

The planner now finds every pin that the change can reach by following loads
forward from each new function and from each cell that the patch adds or
connects (366 pins at the top), and simulates each of them over the values of
the sources of both its cones: each register vector of up to four bits takes
every value, a wider one the runs of ones from either end and the values 0 to
3, and all combinations are run up to about four million patterns, with
65,536 random ones above that. On slice-eco-1's patch, bit 15 differs in 128
of 2,162,688 such patterns. The patterns that show a difference join the
planning set, and a substitution may now use any database net that covers the
difference, which gives the counter's carry chain one gate. ``make
eco-check-bad`` shows the check passing the right patch of a copy of the
counter and failing the one that leaves bits 2 to 15 counting 0x8, where both
random checks pass it. The check is not a proof, and the sign-off's
equivalence check remains the proof.

slice-eco-2
-----------

The stage ran on slice-leaves-1 with part-eco-4's views, on four threads, and
took 93 minutes, 75 of them in the planner (it took about 15 before).

::

    [INFO FLW-1112] Setting 1 1: 24 new cells, after 2 rounds.
    [INFO FLW-1112] Setting 1 0: 47 new cells, after 3 rounds.
    [WARNING FLW-1111] Setting 1000 0, round 3: 0, 1 and 0 pins differ; planning again with more patterns.
    [INFO FLW-1131] Patch: 24 cells added, 5 swept, 118 pins connected.
    [INFO FLW-1123] u_decoder/mask_pending$_SDFF_PP0_ clocked from clknet_leaf_6_clock_registers.
    [INFO FLW-1135] Repair added or resized 4 cells: u_decoder/load_slew2688 u_decoder/load_slew2689 wire2691 wire2690
    [INFO FLW-1140] Base cells resized: none
    [INFO FLW-1132] Routing again 29 nets whose pins changed, and the new nets.
    Number of violations = 409, 32, 13, 1, 1, 0
    [INFO FLW-1133] 0 router violations after the change.

The third setting, which keeps more of the base's cells, did not match the new
netlist within its three rounds and was dropped. ``make eco-budget-slice`` counts 28 cells added (24 patch cells
and 4 buffers), 5 removed, none moved or resized, against the budget of 50.
The five removed cells are other base gates than in slice-eco-1, since the
patch differs.

The whole sign-off run of ``signoff/beq_slice_eco.toml`` (with ``--record``)
on this result:

::

    FAIL  frozen       5 of 7 items passed, 101 s
          fail placement: 3 changes: u_decoder._1330_ (removed), u_decoder._1331_ (removed), u_decoder._1332_ (removed)
          fail listed: 3 frozen.except names that match no change: u_decoder/_1345_, u_decoder/_1347_, u_decoder/_1348_
    PASS  equiv        6 of 6 items passed, 132 s
    FAIL  slack        32 of 33 items passed, 136 s
          fail setup/func/SS: -0.001441 ns (at least 0), u_cfg_rst_core/rst_n_sync$_DFF_P_/QN to u_decoder/packets_reserved[15]$_SDFF_PP0_/D
    FAIL  clocks       14 of 16 items passed, 468 s
          fail slew/func/TT: 68.963 ps (at most 60), u_replay/vec_data[10]$_DFF_P_/CLK; 8 of 3452 pins over
    PASS  gatesim      24 of 24 items passed, 638 s

The patch is right now: equiv and gate-level simulation pass, rtl too. Three
checks fail:

- frozen: the configuration's exceptions still named slice-eco-1's swept
  cells. They now name this patch's five, and ``--only frozen`` on the same
  result passes (7 of 7). The exceptions follow the planner's sweep, so a
  changed patch needs them renewed.
- slack: 1.4 ps short at SS on bit 15 of the counter, from the core reset's
  synchronizer through the base's enable decode and then the patch's
  AND5x1 (``eco_cell_5``), which drives 15 fF with 135 ps of slew. The stage
  repairs slew with buffers and does no setup repair, so the patch's own
  cells keep the sizes that the new netlist's synthesis gave them. Flat timing
  on the ECO netlists shows the same miss (-1.4 ps, func mode at SS) and
  passes the other three sessions.
- clocks: 8 pins on ``clknet_leaf_6_clock_registers`` read 69.0 ps at TT. The
  new register ``mask_pending`` joined that leaf, whose buffer stands 5.4 um
  from it, and the leaf net was routed again whole. Its sinks span 81.6 um in
  x and y, against 79.8 in the base, where the same leaf reads 45.6 ps, so the
  new route rather than the new sink made the slew. Why that route is slower
  was not read.

Both timing misses stand in signoff/pending. Scan shift flushes all 9 chains
of the ECO netlist and four-state passes at both levels. The top's ECO views
build (``make slice-eco-abstract``), and ``make handoff`` collects both
revisions.

Next for this stage: a setup repair that may size only the patch's own cells
and add buffers, a clock join that prefers a small leaf near the register
(``clock_leaf_10``, 6 sinks over 17.8 um, stands 17.7 um away) or keeps the
leaf's base wiring, and a faster planner, whose substitution search runs in
every setting although only the first two use it.

On slice-route-15
-----------------

``make slice-eco-layout`` and ``make slice-eco-timing`` ran on slice-route-15
with part-eco-5's views (24 minutes and 9 minutes on six threads). The patch
added 24 cells and swept 5, the slew repair added 5 buffers, and the router
ended with no violation. The timing stage read setup +14.5 ps at SS and hold
+4.9 ps at FF on the extracted parasitics, found no leaf over its slew target
and changed nothing.

A first whole sign-off run of ``signoff/beq_slice_eco.toml`` passed slack and
clocks and failed on the three pending rows of slice-eco-2, under which
nothing failed any more; it was stopped and the rows taken out. The second
run was made from a checkout whose build folder held no run of the ECO
partition until 15 minutes in, so its power check counted the partitions
without their own runs' power, and its power and ir figures are not those of
a sign-off. Its checks up to lvs passed (frozen, equiv, rtl, slack, clocks,
electrical, routing, gatesim among them); it was stopped during its deck, to
leave the machine to the base top's run. Neither run is a sign-off.

slice-eco-3: the third whole run on this ECO top (named slice-eco-3 in the
run table) started with the ECO partition's run (part-eco-5) already in the
build folder's sign-off runs. It gives SIGNOFF PASS beq_slice_eco with 30
checks, recorded in runs/signoff.csv:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  slack        33 of 33 items passed, 437 s
    PASS  power        4 of 4 items passed, 632 s
            note: each beq_part counts with the 30.44 mW of its own run
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  clocks       16 of 16 items passed, 797 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  rtl          7 of 7 items passed, 1653 s
    PASS  gatesim      24 of 24 items passed, 1919 s
    PASS  mutants      2 of 2 items passed, 3639 s
    PASS  drc          3 of 3 items passed, 7580 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=11312 ... power_mw=251.17 period_ns=0.943 setup_slack_ns=0.014473 hold_slack_ns=0.004887
    SIGNOFF PASS beq_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 2 h 7 min on three threads beside other runs, most of it in the
deck. On the same ECO top, ``make signoff-eco-checks`` passed: four-state on
both ECO netlists, scan shift through all 9 chains (4,550 bits each), flat
timing in both modes (func: setup +14.5 ps at SS, hold +4.9 ps at FF; shift:
setup +709.8 ps at SS, hold +4.9 ps at FF), and the ECO top's views at the
three corners. ``make eco-budget-slice`` counts 29 cells added (24 patch
cells and 5 buffers), none moved or resized, and 5 removed, of the budget
of 50.
