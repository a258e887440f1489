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
opcode 0x8 in the layout, while bits 0 and 1 do not. The planner replans until
its own simulation of the patched netlist shows no difference, which it
reached here after three rounds. Why its patterns missed the upper bits is not
yet known, and the formal check of sign-off is what found it. The next step is
to find that gap in the planner's check, then run the stage again. The clock slew is the base's (runs/slice-route-5.rst), with
31 pins over against the base's 22; which 9 were added was not read.

The run was stopped during its drc check, so that the base's run could end
first, and gave no verdict. On the ECO netlists ``make flat-timing`` passes in
both modes (setup +7.0 ps at SS, hold +5.1 ps at FF), four-state passes at
both levels, and scan shift flushes all 9 chains of the top.

Not run: drc of the ECO top, the ECO top's views (``make
slice-eco-abstract``, which fails as the base's does, see
runs/slice-route-5.rst) and the hand-off.
