Partition clock tree, routing and sign-off
==========================================

The clock tree is built with the banks' clock pins taken off the net, and the
pins are hung on the register tree afterwards, so the tree builder does not
give the banks a tree of their own. Repair then reads the SDC again with the
tree built, so that it sees the port budgets against the real clock arrival.
With the tree in, the flow inserted only 3 hold buffers, far fewer than the
plan's 1,500, because the banks' 50 ps hold on every input is met by the
register-to-pin wires in the channels.

part-route-1
------------

The first detailed route stopped at 88 violations, all at the banks' pin
edges:

::

    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 88.

Each bank pin is a 24 nm square on M4. With the banks placed on a row
boundary alone, the pins lay off the M4 track grid, and the router reached
them only with jogs against the banks' own supply bars. The banks' y is now
chosen so that it is also a row boundary that puts every pin on a track, which
repeats every 2.16 um.

part-route-2
------------

The second route finished with no router violation and no overflow, and the
whole sign-off run (signoff run signoff/beq_part.toml) gave 25 checks passed,
failing structure, drc and record:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": wr_addr[8], wr_addr[9]
    FAIL  drc          3 of 4 items passed
            fail rule/M5.W.3: 84 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
            at (31.36, 0.00) in beq_part, (30.97, 0.00) in beq_part, (28.76, 0.00) in beq_part and 81 more
    SIGNOFF FAIL beq_part (not signed off): 25 passed; failed: structure, drc, record

The two address bits are ignored by the address map, so they are listed as
unread with that reason. The M5.W.3 markers sit on the spine pins, which were
two M5 tracks (48 nm) wide, so a wire landing on a pin made an even multiple of
the 24 nm minimum width. The pins are now one track wide, and the partition is
rebuilt from its floorplan. The record check fails until a final run is
recorded in runs/signoff.csv.

.. list-table:: part-route-2 sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +23.8 / +223.2 / +324.1 ps
   * - Hold slack, func, SS / TT / FF
     - +19.3 / +13.7 / +7.6 ps
   * - Clock latency and skew
     - 220 ps, 23 ps
   * - Utilization
     - 51.6%
   * - Power on the unmuted workload (banks at 3 mW each)
     - 30.3 mW, an estimate
   * - Static IR drop, worst rail
     - 0.68% (4.8 mV), an estimate, against the partition's 1.0%
   * - DRC markers judged / in rules that stock blocks break too
     - 84 / 8,320 (the deck ran on 36 of 153 windows)

The bank timing and power rest on the banks' typical-only Liberty, so they are
estimates. Flat hold inside a partition is expected to read a few picoseconds
worse than at the partition alone, so the 7.6 ps of hold at FF is the margin
to watch once the top is routed.

part-route-3
------------

The third build, from the floorplan with one-track spine pins, routed with no
violation (5,270, 421, 108 and then 0 over four iterations) and no overflow.
Its whole sign-off run passed 27 checks and failed only record, since no run
had been recorded yet. A run with ``--record`` then wrote runs/signoff.csv
and ended in ``SIGNOFF PASS beq_part: 27 passed``.

.. list-table:: part-route-3 figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +23.9 ps, through one 8x8 multiply from an operand to its product
       register
   * - Hold slack, func, FF
     - +7.7 ps, on a scan input between two multiplies
   * - Clock insertion, SS / TT / FF
     - 220 / 166 / 136 ps, skew 23 ps at SS, banks at 215 to 228 ps
   * - Hold buffers
     - 826 (752 delay cells after the tree, 74 buffers at global route)
   * - Static IR drop, VDD / VSS
     - 0.68% / 0.64%, an estimate, against the partition's 1.0%
   * - Power on the unmuted workload
     - 30.3 mW, an estimate
   * - SLVT share
     - 76 of 29,022 cells (0.3%)
   * - Deck markers beyond those of stock blocks
     - 0

The hold margin left after the tree (15 ps) fell to 7.7 ps at sign-off, and
flat timing is expected to read a few picoseconds worse inside a partition.
A larger hold margin in the flow (25 ps) is the next change, once the top is
routed and flat timing shows the real figure. The banks' clock buffers copy
the nearest leaf's BUFx24 to drive one 25 fF pin, and the worst IR-drop point
(4.8 mV) sits at one of them, so a smaller buffer is the other change to make.

The project's own checks on the routed partition also pass: the four-state
check on its final netlist (``scripts/fourstate.sh part-netlist``), the scan
shift through all 8 chains of 6_final.odb (478 bits each, 43 s), and the
targets (51.6% utilization, banks and pins on their edges, 0.3% SLVT,
latency 33 and 16 cycles per vector; the excerpt
excerpts/beq_part_final_targets.txt now holds release 1.1's clean run, with
52.5% utilization on the later outline).

part-route-4
------------

This build carries three changes. Each chain now ends in a lockup latch on the
partition's own clock, so that the top can join the partitions' scan pins as
its RTL does (the top's 56 latches in front of the partitions made 56 partition
inputs differ from the RTL). The stitching now removes the port buffer and the
tie cell that each of the RTL's ``scan_out`` ties leaves behind, which were
eight idle TIELO cells in part-route-3. The flow's hold margin went from 15 to
30 ps, because flat timing of slice-route-2 read 6.2 ps of hold missing inside
partition 5 at FF while the partition alone had 7.7 ps to spare.

The placement check (``make part-check``) now also requires the latch at the
end of every chain and a load on every cell, and ``make part-check-bad`` shows
both misses on broken copies. With the larger margin the tree step inserted
135 hold buffers and global route 38.

The whole sign-off run passed every check but two:

::

    FAIL  electrical   11 of 13 items passed, 343 s
            fail slew/func/SS: 3 pins over; worst place2473/A 0.3361 ns (at most 0.32), _1613_/A 0.335 ns (at most 0.32)
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL beq_part (not signed off): 27 passed; failed: electrical, record

The flow's repair had aimed at the Liberty's 320 ps limit on estimated wires,
and the extracted wires put three pins up to 5% over it. Repair now aims 15%
under the limit (``SLEW_MARGIN``), and the partition is built again from its
placement as part-route-5. The record moves because the latches add eight
excepted endpoints (the functional false path to ``scan_out``) and 108 um2 of
cells.

.. list-table:: part-route-3 and part-route-4 sign-off figures
   :header-rows: 1

   * - Figure
     - part-route-3
     - part-route-4
   * - Setup slack, func, SS
     - +23.9 ps
     - +20.6 ps
   * - Hold slack, func, SS / TT / FF
     - +19.3 / +13.7 / +7.7 ps
     - +55.9 / +41.7 / +25.1 ps
   * - Cell area
     - 3,755.7 um2
     - 3,864.2 um2
   * - Idle tie cells
     - 8
     - 0
   * - Power on the unmuted workload
     - 30.3 mW, an estimate
     - 30.5 mW, an estimate
   * - Static IR drop, worst rail
     - 0.68%, an estimate
     - 0.69%, an estimate
   * - Mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95% by the design's bench, 100% / 95% with the reset unit bench

part-route-5
------------

The partition was built again from its placement with the slew margin. The
tree step inserted 230 hold buffers and global route 41, and the router ended
with no violation. The whole sign-off run passed every check, and
``--record`` wrote its figures to runs/signoff.csv:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS beq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: part-route-5 sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +26.8 ps
   * - Hold slack, func, SS / TT / FF
     - +52.6 / +39.8 / +23.9 ps
   * - Clock latency and skew, SS
     - 219 ps, 31 ps
   * - Cell area, utilization
     - 3,868.6 um2, 52.5%
   * - Power on the unmuted workload
     - 30.4 mW, an estimate
   * - Static IR drop, worst rail
     - 0.68%, an estimate
   * - Mutants, all / control
     - 100% / 95% (96.7% / 95% by the top-level bench alone)
   * - Deck markers beyond those of stock blocks
     - 0

Its views were written with the corrected abstract step (the physical
review's C2): no output load, derated checks, and the earliest clock-to-output
at FF. ``make view-check`` passes on them, with every fast arc within 0.2 ps of
the flat partition.

part-route-6
------------

The partition was built again from an empty build folder on a new machine of
the same kind, with the committed scripts at 54ea89e and eight threads
(``make part-final``, then ``make part-abstract``): 66 minutes from synthesis
to the three views. The router ended with no violation. It is not the same
layout as part-route-5, whose views came from an earlier view step, but its
figures lie within the sign-off's record tolerance of it. The whole sign-off
run (``make part-signoff``, 4 threads, 23 minutes) passed, record included:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS beq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: part-route-6 against part-route-5
   :header-rows: 1

   * - Figure
     - part-route-5
     - part-route-6
   * - Setup slack, func, SS
     - +26.8 ps
     - +19.2 ps
   * - Hold slack, func, FF
     - +23.9 ps
     - +20.2 ps
   * - Wire length
     - 141,627 um
     - 141,457 um
   * - Power on the unmuted workload
     - 30.4 mW
     - 30.4 mW, an estimate
   * - Static IR drop, worst rail
     - 0.68%
     - 0.70%, an estimate

Scan shift flushes all 8 chains (480 cycles, four-state). ``make targets-part``
first failed on one line: 98 cells that drive nothing, every one a dummy load
(``clkload*``) that the tree builder hangs on a clock net to even out a
branch. The idle-cell rule had been added with the removal of the scan_out
ties and was not run on a routed partition after that. The rule now counts a
``clkload`` cell on a clock net apart, and the broken copy with an idle tie
still fails it. With that, targets-part passes (as it does in release 1.1's clean run,
excerpts/beq_part_final_targets.txt).

Static drop in the flow's report and at sign-off
------------------------------------------------

The final report of the partition's flow prints a static drop of 3.75% on VDD
and 4.45% on VSS at 75.5 mW, while the sign-off's ir check reads 0.70% and
0.66% at 30.42 mW against the partition's 1.0%. All of these are estimates,
since the banks' power rests on their typical-only Liberty. Both figures come
from the second clean run of ``make signoff`` (clean-signoff-2), whose
partition is the netlist of part-route-6. We read both setups and then ran the
flow's own solver on that routed database with each of the inputs changed in
turn.

Both analyses feed the partition at its supply pins, which are the M6 straps,
30 per net over the whole width of the block. ``final_report.tcl`` calls
``analyze_power_grid`` with no source file, and the solver then takes a
block's supply pin shapes as its sources. It falls back to a generated bump or
strap pattern only for a block without them, and it prints PSM-0071, 0072 or
0073 when it does. The report's log has none of these. The sign-off feeds a
net over its block pins on their highest layer, and its ir script lists the
same 90 M6 pin shapes per net. Neither puts a source on a bump.

.. list-table:: The two drop analyses of the routed partition (clean-signoff-2)
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Flow, final report
     - Sign-off, ir check
   * - Activity
     - the timer's default, propagated from the inputs, since the flow reads
       no activity
     - the bench's workload run on the final netlist
   * - Libraries and supply
     - SS, 0.63 V
     - TT, 0.70 V (the check's default corner)
   * - Banks
     - their Liberty alone, 2.98 mW each
     - Liberty and the specification's 3 mW, 5.98 mW each
   * - Power
     - 75.5 mW, of which 63.6 mW in the logic and 11.9 mW in the banks
     - 30.42 mW, of which 6.5 mW in the logic and 23.9 mW in the banks
   * - Sources
     - the M6 supply pins
     - the M6 supply pins
   * - Drop, VDD / VSS
     - 3.75% (23.6 mV) / 4.45% (28.0 mV)
     - 0.70% (4.87 mV) / 0.66% (4.59 mV)
   * - Worst point
     - VDD in the row-scale multiplier by the spine edge (37.7, 6.2 um), VSS
       in user 1's datapath (54.4, 57.2 um)
     - the clock buffer of the north-west bank (20.6, 160.1 um) on both rails

In the slice the partition is fed from the top's grid, not from bumps. The
top's M7 straps, one per net every 2.688 um, cross every M6 strap and drop a
V6 array at each crossing, 900 arrays on VDD and 930 on VSS per partition in
the routed top's database. That is twice the density of the partition's own M5
straps (5.4 um), so the pin model already feeds the M6 straps as densely as
the grid below them can draw. With sources at those arrays alone, the solver
reads 4.89 mV where the pins give 4.87 mV. The drop from the bumps to the
arrays belongs to the top's share, and the top's sign-off run counts it
(1.07%). So the sign-off's analysis models the partition as the chip feeds it,
with the specification's bank power, while the flow's figure is the same feed
under a default activity at SS.

The top's final report (1.48% on VDD and 1.65% on VSS at 16.2 mW) is built the
same way. It feeds the top at its own supply pins, which are every M9 strap
over its whole length, and it counts only the top's own cells at the default
activity, because the partition views carry no power. The top's sign-off feeds
1,176 VDD and 912 VSS points under the bumps and counts 250.97 mW, each
partition at its own 30.42 mW.

We ran OpenROAD with two threads on the partition's 6_final.odb. The first
session repeats the final report (both corners' Liberty, the final SDC,
``setRC.tcl``, 6_final.spef, ``analyze_power_grid -corner slow`` at 0.63 V).
The others read no cell Liberty and give each instance its power with
``psm::set_inst_power``, from the first session's power table or from the
sign-off's own (``power/instances.tsv``, with 3 mW added to each bank). For
the top's feed, the solver got a ``-vsrc`` file with a 0.288 um square at the
centre of each V6 array. These one-off scripts are not kept in the repository.

.. list-table:: The flow's solver on the routed partition
   :header-rows: 1

   * - Instance powers
     - Sources
     - Supply
     - VDD
     - VSS
   * - the timer's default activity at SS, as in the final report (75.5 mW)
     - M6 pins
     - 0.63 V
     - 3.75%
     - 4.45%
   * - the same powers, given per instance
     - M6 pins
     - 0.63 V
     - 3.75%
     - 4.45%
   * - the sign-off's (30.42 mW)
     - M6 pins
     - 0.70 V
     - 0.70% (4.87 mV)
     - 0.66% (4.59 mV)
   * - the sign-off's (30.42 mW)
     - the top's V6 arrays
     - 0.70 V
     - 0.70% (4.89 mV)
     - 0.66% (4.61 mV)
   * - the sign-off's, logic scaled to the streaming cycles (40.1 mW)
     - M6 pins
     - 0.70 V
     - 0.70%
     - 0.66%
   * - the sign-off's, logic, registers and gated clock buffers scaled
       (54.7 mW)
     - M6 pins
     - 0.70 V
     - 0.70%
     - 0.66%

Given the sign-off's instance powers, the flow's solver gives exactly the
sign-off's figures (4.87 and 4.59 mV), so grid, sources and resistances agree
and the whole difference lies in the power. The solver is linear, so the final
report's case at 0.70 V would read 3.04% and 3.60%, and scaled down to 30.42
mW with the same spread 1.22% and 1.45%. The rest comes from where the power
sits. The default activity puts about ten times the workload's power into the
logic, most of it in the row-scale multipliers and along the spine edge (23.6
mV in the rows below y = 20 um, against 1.8 mV with the workload). Note that a
session with the SS Liberty alone, without the flow's second corner, computes
70.9 mW and 3.16% and 3.23% from the same database.

The grid shows no weakness in this comparison. The flow's worst region holds
logic at a power the workload never reaches. The sign-off's worst point is
local. On the rails beside the top corner of each west bank the nearest via
stack to M5 stands at x = 24.3 um, and none stands between it and the bank's
halo at x = 18.9 um. The bank's clock buffer, a BUFx24, draws from that open
end 3.7 um from the stack (4.87 mV, and 4.24 mV at the lower west bank). The
east banks' buffers stand next to a stack and read 1.1 and 1.3 mV. That leaves
0.30% of the partition's 1.0%.

The workload's activity is averaged over the whole run, from the end of reset
at 20.7 ns to 5,162 ns, in which the vectors stream for only 768 of about
5,450 cycles. The rest loads weights. ``vec_valid`` and the enable of every
operand gate are high for 14.0% of the run, so the datapath draws about seven
times more while it streams than the run's average, and 30.42 mW understates
the sustained power. Scaling the logic's dynamic power by 1/0.140 gives 40.1
mW (combinational cells only) to 54.7 mW (registers and the gated clock
buffers too). The worst drop stays at the bank clock buffer (0.70% and 0.66%),
while the rows along the spine edge rise to 2.6 and 4.7 mV. These are
estimates, since the activity was scaled and not simulated. The slice's power
and the top's drop at the streaming power were not run.
