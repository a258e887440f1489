Tolentino-BEQ verification
==========================

The slice is verified at its ports by one self-checking testbench,
``beq_slice_tb``, written from the Tolentino-BEQ slice interface. The
partitions are tested where they stand, as ``dut.g_part[0].u_part`` to
``dut.g_part[7].u_part``. The bench carries its own model of the specification
in SystemVerilog and checks every estimate bit for bit, every status response,
and that ``est_*`` and ``cfg_rsp_data`` are zero while their valid is low. The
three sustained runs also compare the design with the estimates that the Python
model wrote into tests/cases/, so the two models are held against each other.

Bench runs
----------

Each run is one plusargs entry of design.json. The sign-off command allows
twelve, so ``short_tag`` follows ``link_errors`` in one entry. All twelve
together take about 4.5 s of simulation on the RTL (the bench check of
``make function-slice``). Every run also checks that ``cfg_in_ready``,
``cfg_rsp_valid``, ``cfg_rsp_data`` and the ``est_*`` outputs change only at an
edge of their own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - 48 vectors back to back with muting off, full-scale data and a new tag
       on each vector (R2). Prints ``FIGURE cycles_per_vector`` (16) and
       ``FIGURE latency_cycles`` (33), and fails if the latency of any vector
       differs. Prints ``FIGURE stream_first_ns`` and ``FIGURE
       stream_last_ns``, the times at which the first and the last beat are
       presented, which bound the sign-off's power window.
   * - ``sparse``
     - 40 vectors of beamspace-like data with the reference paper's thresholds
       (beam fraction 1/2, weight threshold 6 of 128), so that 88.6% of the
       real products are muted.
   * - ``swap``
     - Bank swaps in back-to-back traffic, each followed at once by row-scale
       writes for all 16 users (R1), and weight writes to the loading bank
       during traffic.
   * - ``test_mode``
     - Weight writes while ``test_mode`` holds the banks disabled are lost.
   * - ``wthresh``
     - 14 weight-threshold writes in sustained traffic. Each vector must match
       one threshold value, and the value changes once (R3).
   * - ``cfg_reset``
     - Config reset alone in mid-traffic with the FIFO pointers away from
       zero. No packet executes twice or out of order, the presented response
       is withdrawn at edge 2 or 3 of ``cfg_clk``, estimates keep flowing, and
       a packet offered from the first cycle after release is taken at the
       fifth ``cfg_clk`` edge (R4, R6).
   * - ``core_reset``
     - Core reset alone with a response waiting and packets queued (R5), start
       beats at the first and fifth edges after release (R6), and a reset at
       each of the 16 phases of the vector period in back-to-back traffic.
   * - ``link_errors``, then ``short_tag``
     - Short vectors, extra beats, gaps in ``beam_valid`` and starts with valid
       low, with the counters read back. Then a complete vector, a vector cut
       after ten beats and another complete vector, cuts of 1 and 15 beats,
       and 64 vectors at full rate through all tags, with weights that differ
       by bundle, checking ``est_tag`` and all 16 estimates of each (R12).
   * - ``reset_phase``
     - 22 core and 22 config resets asserted and released at 11 phases of
       both clocks, among them 1 ps before an edge of either, in back-to-back
       traffic with beam-threshold writes and status reads in flight. No
       packet executes twice or out of order, and after a core reset every
       packet taken before it executes (R11).
   * - ``split_write``
     - A weight high after power-on, a core reset between the two halves of
       a word for two users, a config reset between them, interleaved users
       and one low half for several highs. An unpaired high writes nothing and
       is counted in status register 0x08 (R13).
   * - ``edges``
     - A component of −128, an all-zero vector, beam fraction and weight
       threshold at 0 and 255, saturation both ways, rounding at exactly one
       half, and a sweep of 4,096 estimates within a small window of a
       rounding step, for every user.
   * - ``packets``
     - Every opcode including each reserved one, reserved status addresses,
       back-pressure on both config channels, and every status register.

Mutants and coverage
--------------------

``make function-slice`` and ``make function-part`` run the sign-off checks
bench, coverage and mutants at each level. At the top all 30 drawn mutants and
all 20 control mutants are caught, and lines and branches are covered to 100%
(393 lines, 150 branches). At the partition level the top-level bench catches
29 of 30 drawn and 19 of 20 control mutants, and lines and branches are covered
to 100%. The partition's configuration also runs the reset bench
``tests/units/beq_part_reset_tb.sv`` (see ECO revision), which brings the drawn
mutants to 30 of 30.

Two partition mutants survive the top-level bench, and no test through the
slice's ports can reach them. We list them here rather than change the design.
The first is caught by the reset bench, and the second is shown by a formal
check to change no output of the partition.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port sequence shows it
   * - Lost reset of ``odd_turn`` in ``beq_part``
     - A legal core reset lasts at least four ``cfg_clk`` cycles, so the
       partition sees at least eight reset edges in a row. The flop's only
       reader is held in reset at the second of them, and from then on the
       flop takes a value that is itself reset, so the mutant's state equals
       the design's before any reader looks.
   * - ``~rst_q`` stuck at 1 in the partition's beat valid
     - The spine clears ``vec_valid`` from the same reset register one stage
       ahead of the partition's reset input, so a valid beat in the
       partition's input register always comes with its reset low. On the
       partition alone, with a beat allowed in reset, the mutant changes no
       output (``make mutant-proof``, below).

No run of the top-level bench reaches a counter's wrap, since that needs
65,536 vectors, stray beats or packets. The decoder, which holds the status
counters, has a unit bench for it (``make counter-wrap``, below).

Formal check of the beat-valid mutant
-------------------------------------

``make mutant-proof`` builds a miter of ``beq_part`` and a copy of it with the
surviving mutation (``tests/cases/part_mutant/beat_valid_in_reset.sed``). Both
copies read the same inputs and start from one state, every register zero,
with a core reset in the first cycle. The inputs follow the partition protocol
of Tolentino-BEQ slice specification, Partition protocol: replays of 16 beats
with ``vec_first`` on the first and the tag held, a swap or a weight-threshold
write only with a beat 0 or while no replay runs, core resets of any length in
any cycle, a fixed ``part_id`` and the functional mode. The specification does
not say whether ``vec_valid`` may be high while ``core_rst`` is. The miter lets
a replay run on into a reset, which the spine never does, because only a beat
in reset reaches the mutated term. A bank read returns an arbitrary word, the
same in both copies, which stands for any bank content. The miter also checks
that both copies write alike and read one address when both read, which the
shared word needs.

The miter compares ``res_valid`` and ``scan_out``, every control and
configuration register, the operand registers, and what each datapath stage
takes in while it holds a valid beat: the read word and the mute flags when the
operands load, the mute registers in the product stage, and the row-scale
factors at each turn of the shared row-scale multiplier. The accumulators and
``res_data`` are not compared. Both are sums and products of those values,
passed on only under ``stage_valid`` (the accumulator adds a column sum only
under ``stage_valid[4]``, and an estimate leaves two cycles after its turn,
which the miter also checks), so they follow from them. This last step is an
argument from the RTL, and no tool checks it. Comparing them directly did not
finish. With the accumulators and column sums as induction lemmas,
neither yosys-smtbmc with Yices nor ABC's PDR decided them within ten minutes,
and a bounded check of ``res_data`` stalled at the first cycle in which a
result can leave, because the solver has to match two copies of the row-scale
carry-save trees.

The bounded check (ABC ``bmc3``, 48 cycles, which hold a replay cut by a reset
and a whole replay after it) finds no difference, and ABC's PDR then proves
every comparison for all cycles. ``make mutant-proof-bad`` runs the bounded
check on two observable mutants of ``beq_part``, and each gives a trace: the
bank select kept through a core reset (at cycle 4, where the copies write
different banks) and the read data select
taken from the current cycle instead of the read cycle (at cycle 18, with a
swap on the beat 0 right after a replay). ``make mutant-proof-eco`` runs the
same miter on the ECO revision's partition (``MUTANT_RTL`` names the copy
under build/eco), whose whole sign-off run leaves the same survivor; the
patch adds the mask flops and gates but changes neither the beat valid nor
the ports, and the bounded check and the proof pass there too (3.9 minutes
together on one thread, at the commit that added the target). It runs in
CI. The figures below come from both base targets at commit 06d2f9e.

.. list-table:: Runs of the formal check
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Result
     - Time on the shared machine, one thread
   * - ``make mutant-proof``, bounded check
     - PASS, 48 cycles
     - 2.9 minutes
   * - ``make mutant-proof``, proof
     - PASS
     - 1.2 minutes
   * - ``make mutant-proof-bad``
     - both traces found
     - 9 and 20 seconds

ECO revision
------------

The ECO revision's bench and models are the frozen ones with the patches
``eco/tb.patch`` and ``eco/model.patch``, which ``make eco-rtl`` applies with
the RTL patch to copies under build/eco. The model tests and the case
generator take the patches in ``eco/tests/`` (``make eco-tests``). Both models
gain the exact-product mask, and opcode 0x8 leaves the reserved count. The
configurations ``signoff/beq_slice_eco.toml`` and ``signoff/beq_part_eco.toml``
read the patched RTL, bench and model through ``designs/beq_slice_eco.json``
and ``designs/beq_part_eco.json``, and ``make function-slice-eco`` and
``function-part-eco`` run their bench, coverage and mutants.

The patched generator adds the case ``mask`` (``make eco-cases`` writes it
into build/eco/cases): the sparse data and thresholds of the paper's
line-of-sight case, with the mask set for users 0, 2, 3 (both users of
partition 1), 8, 11 and 15, and 24 vectors over bundles 6 and 9. In it 125 of
the 384 estimates differ from those without the mask, all of masked users. The
three committed cases come out of the patched generator unchanged, which
``make eco-cases`` checks.

The sign-off allows twelve runs, so each mask run follows a base run in the
same entry (``+then=`` takes several tests, separated by commas). The other
eight entries are the base runs, and ``packets`` also sends opcode 0x8 among
the other packets.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it checks
   * - ``wthresh``, then ``mask``
     - The ``mask`` case against the Python model's estimates. In back-to-back
       traffic with every weight below T\ :sub:`w` = 200 and F = 224: user 5
       alone, then user 14 alone at F = 128 and T\ :sub:`w` = 64. Then 32
       packets that set and clear the mask, taken at 14 of the 16 phases of
       the vector period. They must include one that executes four edges
       after a sixteenth beat, whose first vector is the one just completed,
       and one that executes five edges after it, whose first vector is the
       next. Then for each partition both users and then its even or its odd
       user alone. A mask written while no replay runs, which the next vector
       uses. Three mask packets and every reserved opcode between two reads of
       status register 0x04.
   * - ``swap``, then ``mask_swap``
     - Mask packets right behind and ahead of bank swaps, row-scale writes and
       weight-threshold writes, in traffic and while idle, and behind
       loading-bank writes.
   * - ``core_reset``, then ``mask_core_reset`` and ``mask_core_pending``
     - A core reset in traffic with the mask set. With F and T\ :sub:`w`
       written again and the mask not, every user is muted as without it. A
       mask written after the release takes effect. Then ``mask_core_pending``
       places a core reset between a mask's execution and its boundary. The
       mask packet is sent two edges after a sixteenth beat in back-to-back
       traffic, so that it executes inside a replay and waits at least twelve
       edges. After the release no user shows the lost mask. The step is then
       repeated with a second mask packet queued behind the lost one, which
       survives the reset and is in force from the first vector after the
       release.
   * - ``cfg_reset``, then ``mask_cfg_reset`` and ``mask_cfg_pending``
     - A config reset alone in traffic with the mask set. The vectors taken
       after the release still use the mask, and a mask written after the
       release takes effect. Then ``mask_cfg_pending`` places a config reset
       between a mask's execution and its boundary, with a second mask packet
       queued behind it. The waiting mask goes out at its boundary while the
       packet FIFO is in reset and is in force from its first vector on, and
       the queued packet is discarded.

Each vector must match one mask value for all its users and beats, and the
value changes once per packet, as for the weight threshold. A step of a mask
run also fails when it shows nothing: every user whose bit the step changed
needs an estimate, among the vectors that surely use the new mask, that
differs from its estimate under the mask before it. After a core reset the
mask before is the one that the reset cleared. Because a held swap, threshold
or mask holds back the packets behind it, the bench's model takes a weight
threshold or swap behind one of them to be surely in force 20 edges after the
one ahead of it, rather than a fixed 32 edges after it was taken.

The bench names the first vector that uses each new mask. It follows the
decoder edge by edge from what it sees at the ports: the config edge at which
each packet is taken, the reset ports, the response handshakes and the
vectors it sends. A packet taken at a config edge reaches the decoder through
the packet FIFO's two-flop pointer synchronizer and its registered read word,
so it can execute at the fourth core edge after that config edge at the
earliest. It executes later while the read word holds an earlier packet, while
a held swap, weight threshold or mask waits for its boundary, while a status
read finds the response FIFO full (the bench counts the responses that the
config side has loaded), and while either reset holds the decoder or the FIFO.
For each mask packet this gives the edge x at which it executes. A vector
whose sixteenth beat is sampled at x−4 or later must use the new mask, and
every earlier one the mask before it, so a mask applied one vector early or
late fails the run. The same derived decoder tells the two reset runs whether
their reset fell between the mask's execution and its boundary, and they fail
if it did not.

The bench prints, for each mask, the edge x and the sixteenth beat of the
first vector checked with it, and an estimate of that vector that fails names
the mask and says whether the value seen is the estimate under the mask
before it.

The derived decoder was compared once, at every core edge of all nineteen
tests, with the decoder's own execute, pending, read-word, FIFO reset and
response-room signals through a temporary hierarchical probe, and it matched
everywhere. The sign-off bench may not reach inside the design, so ``make
eco-bench`` keeps the part of that comparison which names the first vectors.
It builds the bench under ``tests/cases/eco_bench/beq_mask_probe.sv``, runs
the twelve sign-off runs on the ECO RTL, and compares at every core edge the
mask packets that the bench's decoder has executed with the edges at which the
decoder's ``mask_execute`` strobe was high. All twelve runs pass, with 85
mask packets executed and no difference (70 s with ``ECO_SIGNOFF_CORES=3``,
most of it the build). Weight thresholds and swaps are still judged within the
window of the base bench. The Python model has no timing and no config
domain, so of these outcomes it covers only a mask cleared by a core reset,
which its self-test checks (``make eco-model-test``).

``make eco-bench-bad`` builds the bench, under the probe, on nine broken copies
of the ECO RTL and sees each fail its run: mask flops kept through a core reset
(``mask_core_reset``), the neighbour's mask bit (``mask``), the mask sent at
once instead of at the boundary (``mask``), opcode 0x8 still counted as
reserved (``packets``), the next packet executed while a mask waits
(``mask_swap``), a mask held per vector from beat 0, so that a mask arriving
with a beat 0 reaches the next vector (``mask``), a waiting mask kept through
a core reset (``mask_core_pending``), a config reset taken by the decoder
for a replay boundary (``mask_cfg_pending``), and a decoder that holds each
mask packet one edge longer than the ports allow (``mask``, where the probe
fails as well as the bench). The earlier bench, which accepted a new mask on
either of the two vectors around the boundary, passed the ``mask`` run on the
copy with the late mask. For two copies the target also greps the expected
failure: for the mask held per vector, that the failing estimate belongs to
the first vector of the mask and is its estimate under the mask before it,
and for the held packet, the probe's failure. The same target runs the six
mask runs and ``packets`` on the frozen RTL (without the probe, as its decoder
has no mask strobe), and each fails. It took 15 minutes with
``ECO_SIGNOFF_CORES=3``.

The ECO partition's configuration also runs ``tests/units/beq_part_reset_tb.sv``
as an extra bench. It drives the partition alone with one-cycle core resets at
each of 42 edges of a pair of back-to-back replays, stops the replay at the
reset as the spine does, and checks every result and that no result of a
cancelled vector appears. This catches the lost reset of ``odd_turn``, which
no legal reset at the slice's ports can show. An extra bench counts for
coverage and mutants but not at a release, where the figures of the design's
own bench bind.

The figures below come from ``make function-slice-eco`` and ``make
function-part-eco`` with ``ECO_SIGNOFF_CORES=2``, run after the bench began
to name each mask's first vector and gained the two reset runs. Both gave
SIGNOFF PARTIAL with every check that they ran passing, and ``make
eco-bench-bad`` passed with them (18 minutes for nine bench builds on a loaded
machine).

.. list-table:: Function sign-off of the ECO revision (``--only lock,design,bench,coverage,mutants``)
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - Bench
     - Lines, branches
     - Mutants
   * - ``beq_slice_eco``
     - 12 of 12 runs (19 tests, 6.4 s) pass, 16 cycles a vector, latency 33
     - 401 of 401, 154 of 154
     - 30 of 30 drawn, 20 of 20 control
   * - ``beq_part_eco``
     - 10 of 10 runs (16 tests, 5.1 s) pass
     - 118 of 118, 46 of 46
     - 30 of 30 drawn (29 by the design's own bench), 19 of 20 control

The one partition survivor is ``~rst_q`` stuck at 1 in the partition's beat
valid, as in the base revision. A beat in reset then reads the active bank and
may copy the row-scale factors into the holding registers, but every register
that passes a beat on is cleared by the same reset, and the last beat of the
next vector copies the factors again before they are used. The formal check
above shows in both revisions that it changes no output of the partition, with
the step from the compared values to the estimates argued from the RTL. On the
ECO revision's ``beq_part`` it runs in CI as ``make mutant-proof-eco``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it covers
   * - ``make fourstate``
     - An Icarus simulation of each level, from all flops unknown through the
       shortest legal reset, in which no control output is unknown at any edge
       after release. The partition's run holds every beat and write input
       unknown for the whole reset and then sees no result. The top's run
       then asserts a core reset alone in the middle of a replay, checks the
       outputs again after its release, and checks at every core edge that
       ``vec_valid``, ``vec_first``, ``vec_swap`` and ``wr_valid`` are low at
       each partition whose ``core_rst`` is high (Partition protocol in the
       specification). ``make fourstate-netlist`` runs the same on the routed
       netlists of both levels, and passes. ``make fourstate-bad`` shows it
       failing on a copy of the RTL with one FIFO reset removed, on a
       partition whose beat pipeline follows ``vec_valid`` in reset, and on a
       top whose spine ``vec_valid`` register is left out of the reset.
   * - ``make part-check``
     - The placed partition against its floorplan and scan targets
       (utilization, outline, macro orientation and edges, halos, pin side,
       routing layers, scan chains). ``make part-check-bad`` shows each
       failing on a broken input.
   * - ``make reset-probe``
     - The ``reset_phase`` run of the bench under a probe that watches the
       pushes, pops and pointers inside both config FIFOs, which the sign-off
       bench may not reach. Each must change only at an edge of its own clock
       (R11). ``make reset-probe-bad`` shows it failing with a reset
       synchronizer that lacks the two held flops. Both run in CI, in about a
       minute each.
   * - ``make counter-wrap``
     - An Icarus bench of ``beq_decoder`` alone that takes each of the five
       status counters (0x01 to 0x04 and 0x08) from a core reset through
       65,536 counts, and checks every status read against the value before
       that cycle's update. Counters 0x01 to 0x03 are read in the cycle that
       wraps them and read 0xFFFF, and every counter reads 0 after its wrap.
       The reserved-packet counter is fed with opcodes 0x0 and 0x9 to 0xF,
       so the bench also passes on the ECO revision's decoder (``make
       counter-wrap COUNTER_WRAP_DECODER=build/eco/rtl/beq_decoder.sv``). ``make
       counter-wrap-bad`` shows it failing on two broken copies of the
       decoder, one with a saturating counter and one that reads the value
       after the update. Both run in CI, in about 20 and 12 seconds.
   * - ``make mutant-proof``
     - The miter of ``beq_part`` and its surviving beat-valid mutant, a
       bounded check of 48 cycles and a proof for all cycles (see Formal check
       of the beat-valid mutant). ``make mutant-proof-eco`` runs it on the
       ECO revision's partition. ``make mutant-proof-bad`` shows the bounded
       check failing on two observable mutants.
   * - ``make model-test``
     - The Python model against hand-worked edge cases, including a check
       that fails on deliberately wrong model functions.
   * - ``make scan-shift-part``, ``scan-shift-slice``
     - A simulation of a netlist in shift mode that traces every chain from
       its ``scan_in`` to its ``scan_out`` and flushes a walking one and a
       pseudo-random pattern through all chains at once, at least twice the
       longest chain. The partition runs it in Icarus from every flop
       unknown. The top runs it in Verilator from zeros, from ones and from a
       random start, with the partition built once as a hierarchical block,
       and beside it a four-state Icarus run of the walking one and 64 random
       bits, which flushes the unknown start out of every chain. Verilator
       updates the platform's sequential primitives with blocking
       assignments, so that a flop behind a clock buffer took its neighbour's
       new value, and its runs use two-state models of them with nonblocking
       updates instead. In release 1.1's clean run (release-1.1-run-2) they
       pass on the routed netlists of both revisions, with 8 chains of 478
       bits (480 in the ECO revision) in the partition, each ending in a
       lockup latch, and 9 chains of 4,544 bits at the top.
       ``make scan-shift-bad`` shows the check failing on broken netlist
       copies, in every run, and with a broken partition inside the top.
   * - ``make flat-timing``
     - Static timing of the top with all eight partitions flat, in each mode
       at the slow and the fast corner, with each level's extracted
       parasitics. The partition's port nets are joined into the top's
       parasitics first, because one SPEF per level leaves the boundary wires
       out. In release 1.1's clean run (release-1.1-run-2) it passes in both
       modes at SS and FF in both revisions, with func setup +14.1 ps at SS
       and hold +5.3 ps at FF (+5.2 ps in the ECO revision), and shift setup
       +706.8 ps and hold +5.3 ps. ``make flat-timing-bad`` shows it failing
       on broken inputs.
   * - ``make targets-part``, ``targets-slice``
     - Utilization, channel widths, pin sides, orientation, SLVT share, clock
       insertion and skew, and the bench's latency and throughput, each
       against its target. ``make targets-bad`` shows it failing. At the top
       it also reads the register tree: the spread and late arrivals of the
       top's registers at SS, their skew beyond a partition's range at SS and
       FF, the worst register clock pin at TT, the leaves' sinks and spans,
       the stages from the split (which must be equal) and the hold cells by
       kind. Those that are the specification's estimates rather than limits
       print MET or MISS and do not fail the run.
