Power and static drop over the workload's stream (stream-power-1)
=================================================================

The sign-off takes power and static drop from the bench's workload run. Up to
release 1.1 it averaged the run from the end of reset to its end, about 5,162
ns, in which the 48 vectors stream for 768 of about 5,450 core cycles and the
rest loads weights, so the datapath ran at about a seventh of its sustained
rate (runs/part-route.rst, Static drop in the flow's report and at sign-off).
The window is now the stream alone: the workload run prints
``FIGURE stream_first_ns`` and ``FIGURE stream_last_ns``, the times at which
its first and its last beat are presented, and the ``[power]`` table of each
level's sign-off configuration names them as ``from_ns`` and ``to_ns``. In
every run below the window is 4,254.44 to 4,977.73 ns (723.3 ns, 767 core
cycles), and the power check reads the activity of 100% of the pins (103,611
in the partition, 103,823 in the ECO partition, 48,423 and 48,492 at the two
tops) against its 95%.

The build
---------

The layouts were rebuilt on a new machine with an empty build folder, in a
clone of commit 44b8eb3, whose RTL, constraints and flow are those of release
1.1 (commit 796c983), with the stages, order and thread counts of ``make
signoff``, from 20:39:56 UTC on 2026-12-23:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at (UTC)
   * - partition to GDS; its views
     - 21:07; 21:09
   * - ECO partition
     - 21:37
   * - top to GDS, with its repair stage after routing (second round: setup
       +14.10 ps, hold +5.35 ps, 0 router violations)
     - 22:06
   * - ECO top (setup +14.1 ps, hold +5.2 ps)
     - 22:27

The change to the bench and the configurations (commit c25519e) touches no
input of these stages. The sign-off runs ran from this repository's checkout
on that build: first ``signoff run signoff/NAME.toml --only bench,power,ir
--record`` at each level, which renewed the level's power and stream figures
in runs/signoff.csv, then the whole run, ``signoff run signoff/NAME.toml
--release``, whose record check compares with the renewed file. The whole
runs ended at 21:36 (beq_part), 22:06 (beq_part_eco), 22:51 (beq_slice) and
23:11 (beq_slice_eco), and each record check passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Power over the stream (estimate)
     - Drop, VDD / VSS (limit)
     - Worst point
     - Release 1.1, whole-run activity (release-1.1-run-2)
   * - beq_part
     - SIGNOFF PASS, 29 passed; setup +19.2 ps SS, hold +20.2 ps FF
     - 41.93 mW
     - 0.70% (4.87 mV) / 0.66% (4.59 mV) (1.0%)
     - the north-west bank's clock buffer (20.6, 160.1 um), both rails
     - 30.42 mW, 0.70% / 0.66%
   * - beq_part_eco
     - SIGNOFF PASS, 30 passed; setup +19.2 ps SS, hold +21.4 ps FF
     - 41.94 mW
     - 0.70% / 0.66% (1.0%)
     - as beq_part
     - 30.44 mW
   * - beq_slice
     - SIGNOFF PASS, 30 passed; setup +14.1 ps SS, hold +5.3 ps FF
     - 344.40 mW, each partition at the 41.93 mW of its own run
     - 0.87% (6.11 mV) / 0.91% (6.36 mV) (2.0%)
     - VDD at ``clock_registers_2_1_buffer`` (208.6, 169.3 um), VSS at
       ``clock_trunk_0_buffer`` (1.6, 165.2 um)
     - 249.91 mW, 0.86%
   * - beq_slice_eco
     - SIGNOFF PASS, 31 passed; setup +14.1 ps SS, hold +5.2 ps FF
     - 344.52 mW, each partition at the 41.94 mW of its own run
     - 0.87% (6.11 mV) / 0.91% (6.37 mV) (2.0%)
     - as beq_slice
     - 250.10 mW, 0.86%

Every share is met, so the layouts stay as they are. The drops of a
partition and of the top add to at most 0.70% + 0.91% = 1.61% per rail
against the 3%.

Of the partition's 41.93 mW, 23.96 mW is the four banks (their typical-only
Liberty and the specification's 3 mW each) and 17.97 mW the logic, against
6.5 mW of logic over the whole run. The scaled estimate of the earlier record
was 40.1 to 54.7 mW. The worst point stays at the bank clock buffer at the
open rail end, whose clock runs in every cycle of either window, so the drop
there does not move. The rows along the spine edge, where the row-scale
multipliers sit, read 1.89 mV on VDD (at ``clkbuf_leaf_42_core_clk_regs``,
63.5, 4.6 um) and 2.14 mV on VSS (53.5, 4.3 um), from the whole run's
ir/VDD.voltage.csv and ir/VSS.voltage.csv; the earlier record's scaled
estimate for them was 2.6 and 4.7 mV.

At the top, 335.41 mW of the 344.40 mW is the eight partitions and the 32
banks inside them, and 8.99 mW the top's own cells. The top's worst points
are its own clock buffers, as in release 1.1, so the 38% more partition power
raises its drop only from 0.86% to 0.91%.

What is left out, and a failed try
----------------------------------

- The window holds the stream alone. The workload loads every weight before
  its first beat, so weight loading into the loading bank while vectors
  stream is in no window.
- The activity comes from a run without cell delays (the check's note), so
  glitch power is left out, and the banks are their typical-only Liberty and
  the specification's 3 mW, so every figure here is an estimate.
- The project's own checks (scan shift, four-state, flat timing, targets,
  the slice's views and LEF, the ECO budget) did not run on this build; none
  of them reads power. Their figures stay those of release-1.1-run-2.
- The ECO partition's first record run read the ECO bench copy that the
  layout clone had written (the bench without the stream figures, and no
  mask case). Its bench failed, and power and ir failed with "power.from_ns
  must be a time within the run's 5162 ns, or the name of a FIGURE that the
  run prints". After ``make eco-cases`` from this checkout the run passed.
