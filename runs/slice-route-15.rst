slice-route-15: the top on the committed grid
=============================================

slice-route-15 is the top built from synthesis by ``make slice-final`` with
the scripts of commit 6461b6a, on part-route-6's views, on eight threads: the
spine's supply stacks on its edge straps, rail vias of three columns, and the
timing repair round run twice with its second slew pass. Its floorplan is
byte-identical to the one whose drop estimate reads 1.66% on VDD and 1.43% on
VSS.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - tree
     - 490 hold buffers; setup +46.5 ps at SS, hold +9.8 ps at FF
   * - global route
     - no overflow, 217,451 um, 141 hold buffers
   * - detailed route
     - 38 minutes, 6 violations left; guides passes of about 1.7 minutes
   * - repair stage
     - 4 rail stacks removed, 124 nets rerouted, 0 violations, 16 minutes
   * - long clock leaves
     - 7 cut, 25 leaf buffers
   * - first timing round
     - from setup +23.6 ps and hold -31.3 ps (79 endpoints) and 13 slew
       violations: 16 buffers, 63 hold cells, 77 nets rerouted
   * - second timing round
     - from setup +23.4 ps and hold +4.8 ps and 1 slew violation: 1 buffer,
       2 hold cells, 3 nets rerouted
   * - final report
     - no setup, hold or slew violation; ``make slice-via-check`` passes
   * - synthesis to GDS
     - 2 h 4 min

The top's registers spread over 172.1 ps at SS (423.3 to 595.4 ps), against
127.5 ps in slice-route-14 and 118 ps in slice-leaves-1.

Where the spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An OpenROAD session on this database and its SPEF at SS, with the grouping
of ``scripts/check_targets.tcl`` (free or behind a clock gate) and one line
per register (its clock net, place and arrivals), read the late tail. The
session's script was a one-off and is not kept in the repository. Earliest
early arrival to latest late arrival, in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Spread
     - Late arrivals within
   * - free, on the tree builder's leaves
     - 834
     - 106.0 (423.3 to 529.3)
     - 42.5
   * - free, on leaves cut after routing (``clock_leaf_*``)
     - 118
     - 156.4 (439.0 to 595.4)
     - 91.8
   * - behind a clock gate
     - 2048
     - 95.4 (434.4 to 529.8)
     - 32.3

Every register later than 530 ps hangs on a leaf that
``flow/beq_slice/clock_leaves.tcl`` cut off after routing. The latest, 594
to 595 ps, are four registers of ``u_replay`` and ``u_spine`` near x = 192
um on ``clock_leaf_8`` and ``clock_leaf_9``; the next are on
``clock_leaf_14``, ``_17``, ``_13`` and ``_16`` (545 to 564 ps), with 1 to
12 registers each. The stage keeps every register's number of stages, but a
part's new buffer hangs on the branch net above the old leaf at the part's
centre, so that net gains a wire to it and a load, and a small part's
buffer arrives late. Without those leaves the free registers would spread
about as the gated ones do (106 against 95 ps), which is still above the
partition's 59 ps, since the whole range carries the early and late derates
of an insertion of about 480 ps. A cut that feeds each new buffer from the
branch's driver with the same wire as the old one, or that balances the
parts after the cut, is the next step for C1; it needs a new top route and
was not tried.

Trials of the cut
~~~~~~~~~~~~~~~~~

The same cause was read again on the top of the second clean ``make signoff``
(runs/release-1.0.rst), whose final database gives the same late tail (594
to 595 ps on ``clock_leaf_8`` and ``clock_leaf_9``). Each new buffer of a far
part hangs on the branch net, whose driver is a BUFx12f beside the old leaf
buffer: ``clock_leaf_8``'s buffer stands 95 um from it, its input arrives
67 ps after the old buffer's, and with the slow edge at the end of that wire
the BUFx24 itself takes 57 ps against 36.

One-off sessions then cut the leaves of the database saved just before the
cut, each with a changed copy of ``flow/beq_slice/clock_leaves.tcl`` that is
not kept in the repository, and read the result extracted, before the final
stages and their timing rounds. Arrivals are at SS over the top's 3,000
``core_clk`` registers; clock slew is at TT, where the limit is 60 ps.

.. list-table::
   :header-rows: 1

   * - Cut
     - Spread at SS (latest)
     - Worst clock pin at TT
   * - none (the routed database before the stage)
     - 107.0 ps (530.3)
     - 130.6 ps on ``clknet_leaf_20``, the leaf of 144 um
   * - the committed stage: new buffers at the parts' centres on the branch
       net
     - 170.1 ps (593.5)
     - 40.6 ps
   * - new buffers beside the branch's driver, each driving the way to its
       part
     - 135.3 ps (558.7)
     - 190.9 ps on a far part
   * - a far part joins the nearest leaf of the free register tree within
       30 um; parts without one get a buffer as now (18 joined)
     - 111.9 ps (534.9)
     - 63.1 ps: a joined leaf went from 25 to 31 pins
   * - as above, joined leaf at most 60 um across, its driver included
       (17 joined)
     - 115.8 ps (538.7)
     - 71.3 ps: one leaf took 16 more pins
   * - as above, joined leaf at most 30 registers (12 joined)
     - 111.9 ps (535.3)
     - 64.4 ps on a joined leaf

Joining far parts to leaves nearby takes the late tail away, and the spread
comes back to what the tree builder left (about 107 to 112 ps), but the
joined leaves then need their slew judged by measurement, as the cut judges
the leaves it cuts, which none of the trials did. None of them reaches the
partition's 59 ps, since the spread of the uncut tree is already 107 ps. None
of these changes is in the flow.

The whole sign-off run
----------------------

``signoff run signoff/beq_slice.toml`` on eight threads took 59 minutes.
Every check passed except levels:

::

    PASS  electrical   13 of 13 items passed, 86 s
    PASS  slack        33 of 33 items passed, 86 s
    PASS  clocks       16 of 16 items passed, 365 s
    PASS  ir           2 of 2 items passed, 710 s
    PASS  lvs          7 of 7 items passed, 775 s
    PASS  drc          3 of 3 items passed, 3534 s
    FAIL  levels       0 of 1 items passed, 0 s
          fail beq_part: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL beq_slice (not signed off): 28 passed; failed: levels

Its figures: setup +23.4 ps at SS, hold +4.9 ps at FF, cell area
2,410.5 um2 at the top, 192,720 um of wire. The run was made from a second
checkout whose build folder held no sign-off run of the partition, which
levels looks for under build/signoff; part-route-6's passing run stands in
the first checkout's. With that run linked into the second build folder the
whole run was started again; its result is recorded below if it ended.

On the same database ``make flat-timing`` passes in both modes: setup
+23.4 ps at SS, hold +4.9 ps at FF and +19.5 ps at SS.

The repeated run, with part-route-6's whole run linked into that build folder,
took 59m48.331s and gave:

::

    SIGNOFF PASS beq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each partition now counts with the 30.42 mW of its own run, so power reads
250.97 mW (the first run, which found no partition run, read 7.6 mW, and its
ir pass is not a measure of the grid). Setup 0.023413 ns at SS, hold 0.00489 ns
at FF. The run's figures are recorded in runs/signoff.csv.
