Top routed on the designed clock structure
==========================================

slice-route-4 is the first detailed route of the top on the committed clock
structure, broadcast trees and grid (scripts at commit 119d244), on the views
of part-route-5. It ran in a build of its own on six threads with ``make
slice-final``. The repair stage after the router was stopped by hand when it
stopped converging, and the flow's final stage then ran on the router's own
result, so this database has no repair of its last violations, slew or hold.
It decided two changes to the flow, and showed that the spine's placement must
change before the top can route clean.

Clock tree and global route
---------------------------

The tree stage inserted 407 hold buffers and global route 145 more, against
about 3,200 in slice-route-2. Global route had no overflow and 207,965 um of
wire. The balance at the tree, on placement estimates, read as follows
(``make slice-clock``).

::

    Corner slow, 4_cts.odb, partition internal latency 160.6 to 195.4 ps
    core_clk top registers 3000: latency 363.3 to 446.5 ps, average 404.6, skew 83.2
    partition g_part[7].u_part pin 216.0 to 248.1 ps, registers 376.6 to 443.5, middle +5.5 from the top's average

Detailed route
--------------

The router's ten passes ended at 176 violations:

::

    Number of violations = 11706, 3931, 3672, 1471, 963, 649, 529, 455, 377, 313, 176

150 of the 176 lie in one window of the spine, x = 110 to 150 um and
y = 165 to 175 um, on M2 to M4 (62 shorts, 46 end-of-line keep-outs, 42
spacing). The nets named are the ingress ring's slot clocks, ingress logic and
the broadcast nets. That 50 um window holds 1,729 of the ingress's 4,297 cells
and 196 clock buffers, at 59% of its area, while the spine east of x = 280 um
is nearly empty (5%). The repair stage (``flow/beq_slice/eco_route.tcl``)
took the 1,106 nets that touch the violations and routed them again. It read
7667, 1874, 1424, 957, 680, 572, 467, 372 and 349 in nine passes, about five to
ten minutes each, and was stopped. A run of the router on the routed database
without taking any wire away read 168, 168 and 160 in three passes. Neither
repair clears a region that is too full, so the fix belongs to placement:
the ingress slots need to spread along the spine before the next route.

Names shared by a cell and a net
--------------------------------

Sign-off could not read the final netlist:

::

    ERROR: Cannot add cell `\clkbuf_leaf_11_clock_registers_delay_1_0' because a
    signal with the same name was already created

The clock trunk, the control trees and the balance's delay buffers gave a
buffer and its output net one name, which a database holds but a Verilog
module does not. 323 names clashed in the netlist and 378 in the database. The
same clash kept the flow's SPEF from loading onto the trunk and the
``scan_en`` tree, so every figure taken with the flow's own parasitics is
wrong for those nets: the partitions' clock pins read 122 to 141 ps at SS
instead of about 220. The buffers now take their net's name with ``_buffer``,
and the delay buffers' nets end in ``_out``.

The figures below come from a copy of the final database with the 378 cells
renamed in the same way, extracted again for flat timing. This is a
diagnostic copy that make does not build, and no figure of it is recorded as
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - slice-route-2
     - slice-route-4, renamed copy
   * - equiv
     - 56 of 1,160 partition inputs differ
     - PASS, 1,160 of 1,160, every register proved
   * - rtl
     - the same 56, 55 undecided
     - PASS, 3,460 of 3,515 registers proved, 55 FIFO words by 64 random runs
   * - structure
     - PASS
     - PASS, no latch at the top
   * - crossings
     - PASS
     - FAIL, chain 8 ends on a synchronizer's first stage
   * - Top registers at SS (``make targets-slice``)
     - 247 to 622 ps, spread 375
     - 395 to 503 ps, spread 107, latest arrivals within 49
   * - Skew to the partitions' boundary flops, SS / FF
     - not reported
     - -6 to +41 / -12 to +24 ps
   * - ``scan_en`` insertion and slew, SS
     - 5.2 ns
     - 507 ps, 186 ps
   * - slack, every mode and corner
     - hold -9.3 ps at FF
     - PASS, setup +45.4 ps, hold +3.5 ps
   * - clocks (slew at TT)
     - 92 ps, 31 pins over 60
     - 83.4 ps, 4 of 3,451 pins over 60
   * - electrical (slew)
     - 38 pins over 320 ps, 357 ps worst
     - 11 pins over at SS, 333 ps worst, all in the ingress window
   * - IR drop
     - 0.70%
     - 0.72% (estimate)
   * - Flat timing, func, SS / FF
     - hold -18.9 / -19.7 ps
     - setup +31.6 ps, hold +26.3 / +3.5 ps, PASS
   * - Flat timing, shift, SS / FF
     - not reported apart
     - hold -11.6 / -16.7 ps at 177 config FIFO endpoints, FAIL
   * - drc
     - 656 V7 markers
     - not run, 176 router violations open

The config chain's order put one of the read pointer's first synchronizer
stages last, where it also drives ``scan_out[8]``. The old guard swapped the
last two flops, which were both first stages. The chain now ends on the last
flop that is not one. The shift-mode hold misses in flat timing are paths from
the ``cfg_in_data`` ports into the packet FIFO's entries. The SDC's minimum
input delay of 0 is taken at the mean clock arrival, which flat timing reads
as 50.6 ps at FF in shift mode, while the FIFO's flops are clocked at about
127 ps by ``cfg_clk``'s stock tree (125.8 ps of spread at SS). Sign-off's own
slack check passes shift mode on the same copy, and we have not yet found why
the two differ there. The flow repairs hold against the functional
constraints only, and the repair stage on the final parasitics did not run.
Power from sign-off was 6.7 mW for the top's own cells. The partitions'
Liberty views carry no power, so that figure leaves them out.

What was not run
----------------

The repair stages (``eco_route.tcl`` to the end, ``eco_timing.tcl``), drc,
lvs, the scan shift on this netlist and the whole sign-off run. The next top
run needs both changes of this record and a placement that spreads the
ingress window.
