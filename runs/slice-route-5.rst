Top routed clean on a spread spine
==================================

slice-route-5 is the top's flow from synthesis to GDS on the views of
part-route-5, with the scripts of commit e06a654, in a build of its own on
eight threads (``make slice-grt``, ``slice-route``, ``slice-final``). It
differs from slice-route-4 in the placement settings, and in a repair stage
that can take supply via stacks out of the router's way.

Placement
---------

slice-route-4 left 150 of its 176 router violations in one window of the
spine, where the ingress ring's slots packed the rows to 72-79% while the
spine's cells, as a whole, fill only 46% of its rows and its east end stood
nearly empty. The spine is short of routing, not of area. Each cell now has a
site of padding on each side through global and detailed placement, and the
target density of 0.56 is counted with that padding. The spine's rows then
fill evenly, per 10 um of its length:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at global route, per 10 um of spine
     - density 0.60, no padding (slice-route-4's settings)
     - slice-route-5
   * - Row use, x = 10 to 270 um
     - 46% to 79%
     - 44% to 72%
   * - Row use, x = 280 to 330 um
     - 0% to 17%
     - 47% to 59%
   * - Pins per um2, busiest 10 um
     - 15.0
     - 12.6
   * - Ingress cells spread over
     - x = 90 to 230 um
     - x = 80 to 270 um

The left column was read from the same scripts' global route before this
change (the run that checked the renamed buffers). At placement, before the
tree and hold buffers, slice-route-5's rows read 42% to 52% from end to end.

Clock tree and global route
---------------------------

The tree stage inserted 580 hold buffers and global route 187 more (407 and
145 in slice-route-4), since the spread lengthens the ring slots' clock trees.
Global route had no overflow and 216,602 um of wire (207,965). At the tree, on
placement estimates, the top's registers read 396.4 to 485.5 ps at SS, a
spread of 89.0 ps.

Detailed route and repair
-------------------------

::

    Number of violations = 8751, 2272, 1721, 301, 100, 86, 69, 69, 3, 3, 3

The report written after the sixth pass showed 70 of its 86 violations at
x = 205 to 232 um and y = 165 to 170 um, every one of them at a supply strap
column, 5.4 um apart: M3 and M4 pads of the stacks that tie an M5 strap to
the rails, and M6 pads of the stacks up to the M8 mesh, where the ingress and
the broadcast wires cross the middle of the spine. Passes 7 to 9 took 20 to
35 minutes each on one busy thread. The three violations left were all at the
VSS strap at x = 216.3 um.

The repair stage (``flow/beq_slice/eco_route.tcl``) now takes out each supply
stack that a violation names, with its vias and pads, and the strap keeps its
stacks on the other rails of its net. It took out two here and routed the 83
nets near the violations again:

::

    [INFO FLW-0968] Removed the VSS stack of 4 shapes at 216.240 167.377, in a violation.
    [INFO FLW-0968] Removed the VSS stack of 16 shapes at 216.273 165.265, in a violation.
    [INFO FLW-0974] Rerouting 83 nets around 3 violations.
    Number of violations = 875, 163, 115, 21, 9, 9, 0
    [INFO FLW-0975] 0 violations after the repair.

The second pass of the repair stage, after ``eco_timing.tcl`` had buffered
``scan_out[8]``, repaired 2 slew and 6 hold endpoints against the extracted
parasitics and routed the 9 changed nets, found nothing to repair.

Clock structure on extracted parasitics
---------------------------------------

``make slice-clock CLOCK_STAGE=6_final``:

::

    Corner slow, 6_final.odb, partition internal latency 160.6 to 195.4 ps
    core_clk top registers 3000: latency 432.4 to 533.5 ps, average 486.0, skew 101.0
    cfg_clk top registers 451: latency 76.3 to 205.1 ps, average 170.0, skew 128.9
    partition g_part[6].u_part pin 301.4 to 343.4 ps, registers 461.9 to 538.8, middle +14.3 from the top's average

The partition pins now read about 300 ps at SS, where slice-route-4's flow
SPEF, which did not load onto the trunk, gave 122 to 141 ps. The top's
registers spread over 101 ps, against the partition's own 59 ps.

Clock slew
----------

Sign-off's clock check finds 22 of 3,451 clock pins over 60 ps at TT, the
worst at 81.4 ps. All of them hang on two leaf nets of the register tree, each
a BUFx24 driving 24 flops. An openroad session at TT on the final SPEF gives
each leaf net's sinks, the half perimeter of their box and their worst slew:

::

    clknet_leaf_23_clock_registers  BUFx24  sinks 24 hpwl 101.0 reach 63.4 slew 57.1
    clknet_leaf_29_clock_registers  BUFx24  sinks 24 hpwl 106.4 reach 57.1 slew 69.1
    clknet_leaf_21_clock_registers  BUFx24  sinks 24 hpwl 141.8 reach 79.2 slew 81.4

The tree builder was asked for clusters of 24 sinks within 40 um, and the
spread placement let a leaf reach 79 um from its buffer. The fix is to split
such leaves, at the tree or on the routed database, and it is not made yet.

Whole sign-off run
------------------

``signoff run signoff/beq_slice.toml`` on the final database, six threads,
75 minutes (the deck took most of it):

::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 55 of 11654 compare points rest on 20000 random cycles
    PASS  electrical   13 of 14 items passed ... (its pending row had nothing left under it)
    PASS  slack        33 of 33 items passed
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 81.413 ps (at most 60), u_egress/est_user[0]$_SDFF_PP0_/CLK; 22 of 3451 pins over
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 4479 s
          note: the deck ran on 232 of the die's 1156 windows; --seed draws others
    SIGNOFF OPEN beq_slice (not signed off): 28 passed; open: clocks, record

The electrical line is from a shorter run of the same database made first,
whose pending row for slew had nothing left under it; the row went before the
whole run, in which electrical passed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - slice-route-4 (renamed copy, no repair stages)
     - slice-route-5
   * - Router violations
     - 176
     - 0 after the repair stage
   * - drc (deck)
     - not run
     - PASS, 232 of 1,156 windows, no V7 marker
   * - equiv, rtl
     - PASS
     - PASS
   * - slack, every mode and corner
     - setup +45.4 ps, hold +3.5 ps
     - setup +7.5 ps at SS, hold +5.1 ps at FF
   * - electrical (slew 320 ps)
     - 11 pins over, 333 ps
     - PASS
   * - clocks (slew 60 ps at TT)
     - 4 pins, 83.4 ps
     - 22 pins, 81.4 ps
   * - IR drop
     - 0.72%
     - 0.75% (estimate)
   * - Power, unmuted workload
     - 6.7 mW for the top's cells
     - 250.7 mW with each partition at 30.4 mW (estimate)
   * - Flat timing, func, SS / FF (``make flat-timing``)
     - hold +26.3 / +3.5 ps
     - setup +7.5 ps, hold +19.0 / +5.1 ps, PASS
   * - Flat timing, shift, SS / FF
     - hold -11.6 / -16.7 ps, FAIL
     - hold +19.0 / +5.1 ps, PASS
   * - Scan shift (``make scan-shift-slice``)
     - not run
     - 9 chains, 18,451 flops, PASS
   * - Four-state (``make fourstate-netlist``)
     - not run
     - PASS at both levels
   * - Skew to the partitions' boundary flops, SS / FF (``make targets-slice``)
     - -6 to +41 / -12 to +24 ps
     - -22 to +8 / -26 to +15 ps
   * - ``scan_en`` insertion and slew, SS
     - 507 ps, 186 ps
     - 495 ps, 122 ps

Setup slack fell from +45.4 to +7.5 ps, since the spread lengthens the wires
of the spine. The worst path runs from the decoder's threshold fraction to the
replay's threshold register.

The shift-mode flat timing of slice-route-4 failed because the flat script
read the SDC before it let the clock through the clock gates, so the config
ports' reference register was chosen with every gated register unclocked.
The script now holds the gates open first. Sign-off's own slack check passed
shift mode on that same copy. OpenSTA passes no clock through a clock gate
whose SE is held at 1, so it likely leaves the gated registers unclocked in
that mode, which we have not confirmed from its reports. Flat timing is
therefore the check we rely on for those registers in shift mode.

Views of the routed top
-----------------------

``make slice-abstract`` stopped in its first corner:

::

    [INFO FLW-0931] Wrote .../base/beq_slice_slow.lib from 6_final.
    [ERROR FLW-0937] .../base/beq_slice_slow.lib: input cfg_rst_n has checks against two clock pins.

The step that recomputes a view's checks with the derates
(``flow/common/view_arcs.tcl``) was written for the partition, whose inputs
each check against one clock, and it refuses an input with checks against
both of the top's clocks. The same session also reported ``wns max -494.52``
before writing the view, which sign-off's own slack check (+7.5 ps) does not
show, and which has not been read further. So the top's LEF and Liberty, and
with them ``make handoff``, are not built yet.
