Release 1.0: one make signoff from a clean checkout
===================================================

Release 1.0 is commit 76a51df. ``make signoff`` ran in a fresh clone with an
empty build folder, started at 03:47 UTC on 2026-12-22 from commit 502a5d0.
At 05:29, while the top was in detailed routing, the clone was moved forward
to 76a51df. That commit changes only run records, the README, the run table,
runs/signoff.csv and a comment in mk/eco.mk, so no input of a stage changed;
the ECO levels' sign-off runs, which read runs/signoff.csv, ran after the
move. The partition's whole run had passed before it, with the same
partition rows in runs/signoff.csv.

The run ended at 08:43:05 with exit status 0: wall time 4 h 55 min 49 s
(17,749 s). A clean-clone run of ``.ci/run`` went on beside it for part of
that time. Each level's whole sign-off ran as ``signoff run
signoff/NAME.toml --release``, which judges the sign-off and the release bars
in one run.

Stages
------

Times are those of the stage's result files.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended at (UTC)
   * - partition to GDS, views, whole sign-off and own checks
     - about 04:43 to GDS (56 minutes)
   * - top synthesis
     - 04:45
   * - top global route
     - 04:54
   * - top detailed route
     - 05:34
   * - top GDS after the first timing round
     - 06:25
   * - second timing round and ``make slice-via-check``; top sign-off starts
     - about 06:50
   * - ECO top's sign-off starts
     - about 07:05
   * - end of ``make signoff`` and ``make handoff``
     - 08:43

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup, SS
     - Hold, FF
     - Power (estimate)
     - Synthesis cells
   * - beq_part
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - +19.2 ps
     - +20.2 ps
     - 30.42 mW
     - 28,017
   * - beq_part_eco
     - SIGNOFF PASS, 30 passed
     - +19.2 ps
     - +21.4 ps
     - 30.44 mW
     -
   * - beq_slice
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - +23.4 ps
     - +4.9 ps
     - 250.97 mW
     - 11,291
   * - beq_slice_eco
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - +14.5 ps
     - +4.9 ps
     - 251.17 mW
     - 11,312

Every run's record check passed against runs/signoff.csv. The deck checked
36 of the partition's 153 windows and 232 of the top's 1,156. With
``--release`` the partition's reset bench does not count toward the mutant
score, so both partition levels leave two surviving mutants: ``odd_turn``
losing its reset (doc/verification.rst explains it) and the beat-valid
register's ``~rst_q`` stuck at 1, which ``make mutant-proof`` and
``make mutant-proof-eco`` prove equivalent. The mutant bars pass with them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, partition
     - 8 chains flushed, base and ECO
   * - scan shift, top
     - 9 chains flushed: 4,534 bits in the base, 4,550 in the ECO
   * - four-state
     - PASS at both levels, in both revisions
   * - flat timing, base
     - PASS in both modes at SS and FF: func setup +23.4 ps at SS, hold
       +4.9 ps at FF; shift setup +709.8 ps, hold +4.9 ps
   * - flat timing, ECO
     - PASS in both modes at SS and FF: func setup +14.5 ps at SS, hold
       +4.9 ps at FF
   * - ``make targets-part``, ``targets-slice``
     - PASS, 0 of 14 and 0 of 37 lines failed
   * - ``make slice-via-check``
     - PASS
   * - ECO budget
     - top 29 of 50, partition 64 of 150
   * - ``make handoff``
     - 37 files in build/handoff

What the run rebuilt
--------------------

The run's partition netlist is the same as part-route-6's, its top's final
netlist the same as slice-route-15's, its ECO top the same as slice-eco-3's,
and its ECO partition the same as part-eco-5's (sha256 of each 6_final.v
equal). The GDS files differ in their header's date only.

The build folder of this run did not survive the machine's replacement, so
its reports are not at hand; the figures above were read from its logs and
reports before then.
