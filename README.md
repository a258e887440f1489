# Tolentino-BEQ slice

Tolentino-BEQ is the beamspace MU-MIMO spatial equalizer slice of a mmWave
base-station uplink. Each vector of 64 complex beams from the spatial FFT
becomes 16 user estimates, one vector every 16 cycles of a 1.06 GHz core clock.
Multiplies whose weight and beam operands both fall below their thresholds are
muted, following the sparsity-adaptive equalization of Mirfarshbafan and
Studer. The slice is built in ASAP7 as a top level, `beq_slice`, with eight
identical hardened partitions, `beq_part`, each serving two users from four
256x64 weight banks.

![Routed partition beq_part](runs/images/beq_part_routed.png)

The routed partition, 82.2 x 162.3 um: the four weight banks stand flush with
the outer long edges, two on each side with their pins toward the centre, and
every signal pin is on the south edge, which faces the spine.

![Routed slice beq_slice](runs/images/beq_slice_routed.png)

The routed slice, 335.3 x 339.9 um (slice-leaves-1): two rows of four
partitions with their pin edges on the spine, which runs east and west through
the middle and holds all of the top's own logic. The orange lines are the M7
straps that join each partition's M6 supply pins to the M8 and M9 mesh.

## Targets and results

Figures come from the runs named in the last column, made with the scripts of
commit 9ded366, except slice-route-15's, made with those of commit 6461b6a
(runs/runs.rst lists every run, and the records beside it explain them).
Timing, power and IR drop that involve the weight banks rest on
their typical-only Liberty, so they are estimates. The base revision's top is
slice-leaves-1: the route of slice-route-5 on the views of the signed-off
partition part-route-5, with its long clock leaves cut and the final stages
run again (runs/slice-leaves.rst). slice-route-15 is the top built again on
part-route-6's views with the committed supply grid, and now the signed-off
base top (runs/slice-route-15.rst); the rows not yet measured on it keep
slice-leaves-1's figures. The ECO revision's top is slice-eco-3, the
patch of the exact-product mask on slice-route-15 with the views of part-eco-5
(runs/slice-eco.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 cycles per vector | 16 | bench `+test=workload`, `make function-slice` |
| Latency, last beat to first estimate | constant, at most 36 cycles | 33 for every vector | bench `+test=workload` |
| Bench on the RTL | every run passes | 12 of 12 runs pass | `make function-slice` |
| Mutants, slice level | 85% of 30, 70% of 20 in control | 100%, 100% | `make function-slice` |
| Mutants, partition level | 85% of 30, 70% of 20 in control | 100%, 95% (96.7%, 95% by the top-level bench alone) | `make function-part` |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | `make function-slice`, `function-part` |
| Partition cells at synthesis | about 26,000 | 28,017 and 4 banks | part-route-5 |
| Top cells at synthesis | about 13,000 | 11,291 | slice-leaves-1, sign-off |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in runs/signoff.csv | part-route-5 |
| Partition outline and utilization | about 1:2, 52% | 82.188 x 162.270 um (13,337 um2), 52.5% | part-route-5 |
| Partition setup, SS, 5% OCV | no negative slack | +26.8 ps | part-route-5, sign-off |
| Partition hold, FF | no negative slack | +23.9 ps | part-route-5, sign-off |
| Partition static IR drop | 1.0% of the 3% | 0.68% (estimate) | part-route-5, sign-off |
| Partition power, unmuted workload | reported | 30.4 mW (estimate) | part-route-5, sign-off |
| Partition view against flat timing | no optimism for hold | fast arcs within 0.2 ps | `make view-check`, part-route-5 |
| SLVT share | at most 28% at each level | 0.3% partition, 0% top | `make targets-part`, `targets-slice` |
| Slice outline | fixed by the partitions, channels at most 10 um | 335.340 x 339.930 um (113,992 um2), channels 2.196 um | slice-leaves-1, sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, recorded in runs/signoff.csv (slice-leaves-1 before it) | slice-route-15 |
| Top setup and hold, every mode and corner | no negative slack | setup +23.4 ps at SS, hold +4.9 ps at FF | slice-route-15, sign-off |
| Top slew | 320 ps data, 60 ps clock at TT | both pass; worst clock pin 45.6 ps at TT, was 81.4 | slice-leaves-1, sign-off |
| Top equivalence to the synthesized netlist and the RTL | proved | equiv and rtl pass (rtl: 55 of 11,654 compare points by 20,000 random cycles) | slice-leaves-1, sign-off |
| Top DRC, V7 markers at the spine edges among them | none | PASS on 232 of the die's 1,156 windows, was 656 V7 markers | slice-leaves-1, sign-off |
| Top static IR drop | 2.0% of the 3% | 0.75% (estimate) | slice-leaves-1, sign-off |
| Slice power, unmuted workload | reported | 250.9 mW, with each partition at the 30.4 mW of its own run (estimate) | slice-leaves-1, sign-off |
| Flat timing across both levels | no negative slack | PASS in both modes: setup +8.2 ps at SS, hold +19.6 ps at SS and +5.4 ps at FF | `make flat-timing`, slice-leaves-1 |
| Scan shift, routed top | every chain flushes | 9 chains of 4,534 bits, PASS | `make scan-shift-slice`, slice-leaves-1 |
| Four-state, routed netlists | no unknown control output after reset | PASS at both levels | `make fourstate-netlist`, slice-leaves-1 and part-route-5 |
| Top registers' clock spread, SS | near the partition's own (59 ps) | 118 ps (latest arrivals within 53 ps), was 375 (missed, see Status) | slice-leaves-1, `make targets-slice` |
| Skew from a partition's boundary flops to the top's registers, SS / FF | about 25 ps beyond the partition's own 33 ps range (specification, Skew at the top's registers) | -18 to +33 ps / -26 to +20 ps | slice-leaves-1, `make targets-slice` |
| Top hold cells | in the hundreds | 787 (580 at the tree, 187 at global route, 20 at the repair stages), was about 3,200 | slice-leaves-1 |
| Top detailed route | no violation | 0 after the repair stage; 38 minutes on eight threads, 2 h 4 min from synthesis to GDS | slice-route-15 |
| Top views for the chip | LEF and Liberty at SS, TT and FF | built | `make slice-abstract`, slice-leaves-1 |
| Surviving partition mutant | a better test, or shown equivalent | shown equivalent on the partition alone (bounded 48 cycles, then proved), in both revisions | `make mutant-proof`, `mutant-proof-eco`, in CI |
| ECO revision: bench, coverage, mutants | as the base | 12 of 12 runs, 100% / 100%, 30/30 and 20/20 (slice); 10 of 10, 30/30 and 19/20 (partition) | `make function-slice-eco`, `function-part-eco` |
| ECO partition: cells added, moved or resized | at most 150 | 64 added, none moved or resized | part-eco-4, `make eco-budget-part` |
| ECO partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv; setup +26.8 ps, hold +23.9 ps | part-eco-4 |
| ECO top: cells added, moved or resized | at most 50 | 29 added (24 patch cells and 5 buffers), 5 removed, none moved or resized | slice-eco-3, `make eco-budget-slice` |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, recorded in runs/signoff.csv; setup +14.5 ps at SS, hold +4.9 ps at FF, 251.2 mW (estimate) | slice-eco-3 |
| ECO top, flat timing, scan shift, four-state | as the base | PASS: flat timing in both modes (func setup +14.5 ps at SS, hold +4.9 ps at FF), 9 chains flushed, four-state at both levels | slice-eco-3, `make signoff-eco-checks` |

## Status

RTL freeze is declared at commit f8c8176. Since then an RTL change needs a
reason from a report, a review or a failing test. The ECO revision's RTL is a
patch (eco/rtl.patch) that `make eco-rtl` applies to a copy.

Closed: the specification and the reference model, the RTL of both levels,
the top-level bench with twelve runs, mutants and coverage in CI, the
four-state reset check, the reset probe, the counter wrap bench, and the
partition. The partition `beq_part` is signed off: `signoff run
signoff/beq_part.toml` gives SIGNOFF PASS on part-route-5, recorded in
runs/signoff.csv. Its chains end in lockup latches of its own, it holds no
idle cell apart from the tree builder's dummy loads on its clock nets, and its
views match the flat partition for hold (doc/design_review.rst, Physical
review, C2, C5, C6). The ECO partition `beq_part_eco` is signed off too
(part-eco-4, recorded). Built again from an empty build folder on a new
machine at 54ea89e, the partition (part-route-6, 66 minutes) and its ECO
(part-eco-5) both give SIGNOFF PASS with their figures within the record's
tolerance, and scan shift and the targets script pass on both
(runs/part-route.rst, runs/part-eco.rst).

The slice `beq_slice` is signed off: `signoff run signoff/beq_slice.toml`
gives SIGNOFF PASS with 30 checks on slice-leaves-1, recorded in
runs/signoff.csv. slice-route-5 was the first route of the top to end with no
violation, after the spine's cells were spread evenly and the repair stage
learned to take a supply via stack out of the router's way. Its only open
check was the clock slew of 22 pins on long leaves of the register tree, and
a stage after routing now cuts such leaves (runs/slice-leaves.rst). Flat
timing passes in both modes at SS and FF, scan shift flushes all 9 chains,
four-state and the targets script pass, and the top's views build at all three
corners. One target of the plan stays missed: the top's registers spread over
118 ps at SS against the partition's 59 ps, while hold passes everywhere.

The ECO of the exact-product mask has its RTL, bench (which names the first
vector of each new mask) and function sign-off at both levels. On the layout
the partition's ECO (part-eco-4) adds 64 cells of the budget of 150, moves
none and passes its whole sign-off. The top's ECO is signed off:
slice-eco-3, the patch on slice-route-15 with part-eco-5's views, adds 29
cells of the budget of 50, moves and resizes none, routes clean and gives
SIGNOFF PASS beq_slice_eco (30 checks, recorded in runs/signoff.csv), with
flat timing, scan shift and four-state passing on its netlists
(runs/slice-eco.rst). Its first try, slice-eco-2 on slice-leaves-1, missed
setup by 1.4 ps at SS behind one of the patch's gates and the clock slew of
8 pins on the leaf that the new register joined, and its configuration still
named the first patch's swept cells; slice-eco-1 had left bits 2 to 15 of the
reserved-packet counter counting opcode 0x8, which the planner's check now
finds. The hand-off views of both revisions build (`make handoff`).

Missed targets and known weaknesses:

- The top's registers spread over 118 ps at SS against the partition's 59 ps
  (C1). Hold passes everywhere with 787 delay cells, and the setup margin at
  the top is 8.2 ps.
- The partition's `test_mode` pin is an unbuffered load of 22.8 fF inside the
  partition, and `cfg_clk` uses the tree builder's own tree (spread 81 ps at
  FF).
- About 230 of the top's hold cells sit on scan links between clock groups,
  which a chain order chosen after the tree would save.
- The specification is silent on `vec_valid` while the core is in reset.
- The slice's Liberty views understate the core clock's insertion, since
  `write_timing_model` stops at the partition's clock pin
  (doc/integration.rst, Hand-off views).
- The ECO planner's check is exhaustive only for cones of up to about four
  million source combinations, and random above that. Its proof is the
  sign-off's equivalence check.
- The top's ECO stage repairs slew with buffers only, against wires estimated
  from placement. A later stage that repairs timing and clock slew against the
  final parasitics (`make slice-eco-timing`, with setup and hold repair by the
  ECO's own cells) ran to its end on slice-eco-3 and changed nothing there;
  slice-eco-layout, and so `make signoff`, does not call it.
- The ECO bench's first-vector checks accept a window of two vectors.
- The partition views carry no power figure, so the slice's power adds each
  partition's own run.
- The top's detailed route took hours once fewer than 100 violations were
  left (slice-route-8: 3 h 23 min, 59 left), because the supply via stacks'
  M6 pads stood in the middle of the spine at every strap column. The grid
  now keeps those stacks on the spine's edge straps, with wider M5 straps
  (C10): slice-route-14 routed in 41 minutes on four threads. Its GDS failed
  lvs on a generated via whose name the partition also uses, so the rail
  vias now have three columns and `make slice-via-check` compares the names.
  slice-route-15, built with the committed grid in 2 h 4 min, gives SIGNOFF
  PASS, recorded in runs/signoff.csv, and its flat timing, scan shift,
  four-state and targets scripts pass (runs/slice-route-15.rst).
- The top's timing repair stage after routing (`eco_timing.tcl`) changes a
  few nets and routes them again, and what extraction then shows varies: in
  slice-route-8 four pins over the slew limit, in slice-route-14 one scan
  link 15.3 ps short of hold at FF. It now runs twice, with a second slew
  pass on estimated wires for the nets that its buffers create, and no setup
  repair, so a buffer on a near-critical path can still cost setup (a copy of
  slice-route-14 lost 11 ps that way).
- The partition's ECO route takes the clock tree's double-spacing rule off its
  68 clock nets while it routes, and puts it back after, since the router
  could not clear the base route with it; the sign-off reads those nets at the
  technology's own spacing.
- The flat timing script found that a session which reads the shift SDC before
  the clock gates' test enable is held leaves the gated registers unclocked.
  Whether the sign-off's own shift-mode timing does the same was not read from
  its reports.

## Release

No release has been made, and `make signoff` has not yet run end to end in
one go. Every stage that it runs has run on its own with the committed
scripts of its time: the partition and its views (part-route-5, and
part-route-6 from an empty build on a new machine), the partition's ECO
(part-eco-4, part-eco-5), the top to GDS (slice-route-5 and slice-leaves-1;
slice-route-8 and slice-route-14 on the new machine) and the top's ECO
(slice-eco-2), each with its whole sign-off run, and the views of every level
and revision (`make handoff`). The top's ECO stages also ran on slice-route-8,
without a sign-off run.

The top's detailed route no longer takes most of the run: slice-route-14 went
from synthesis to GDS in 1 h 21 min, against 5 h 25 min for slice-route-8
(runs/slice-route-14.rst). From an empty build/ the run should now need about
66 minutes for the partition, about 1.5 to 2 hours for the top, the top's ECO
and the sign-off runs of both revisions; this estimate has not been measured
in one run.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs the model's self-test, checks that the committed test cases match their
generator, runs the four-state reset check, the reset probe, the decoder's
counter bench, the formal check of the partition's surviving mutant in both
revisions, the ECO planner's check on a wrong patch and the view step on a
repeated check, runs
the function sign-off (bench, coverage, mutants) at both levels, takes the
partition through placement with its floorplan and scan checks (including the
checks that must fail on broken inputs), and runs the early sign-off on the
placed partition and on the top's synthesized netlist over the placed
partition's views. The checks run four at a time, with thread counts that keep
the run within 15 cores. CI places the partition and synthesizes the top in
build/ci, which it empties first, so it never writes build/beq_part or
build/beq_slice, where the top's flow reads the routed views.

| Target | What it does |
|---|---|
| `make part-synth`, `part-floorplan`, `part-place` | the partition flow, stage by stage, in build/beq_part |
| `make part-check`, `part-check-bad` | the floorplan and scan check, and its failures on broken inputs |
| `make slice-synth`, `slice-floorplan`, `slice-place` | the top's flow in build/beq_slice |
| `make slice-ir-estimate` | the top's static drop estimated at the floorplan |
| `make function-slice`, `function-part` | sign-off of the bench, coverage and mutants |
| `make fourstate`, `fourstate-netlist` | no control output unknown after reset, on RTL or netlists |
| `make model-test`, `cases-check` | the reference model and the generated test cases |
| `make part-cts`, `part-grt`, `part-route`, `part-final` | the partition's back end to GDS |
| `make part-abstract`, `part-signoff` | the partition's views for the top (one corner a session), and its whole sign-off run |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-signoff` | the top's back end and sign-off |
| `make slice-eco` | the repair of the router's last violations on the routed top, then the long clock leaves cut (`slice-final` also repairs slew and hold once against the extracted parasitics) |
| `make reset-probe`, `reset-probe-bad` | the config FIFOs' pointers watched through resets at every phase, and the probe failing on a broken synchronizer |
| `make scan-shift-part`, `scan-shift-slice` | a pattern flushed through every scan chain of a netlist |
| `make flat-timing` | the top timed with its partitions flat, in both modes at both corners |
| `make targets-part`, `targets-slice` | the targets that the sign-off command does not measure |
| `make slice-abstract` | the routed top's LEF and its Liberty for each corner, one corner a session |
| `make view-check`, `view-check-bad`, `view-arcs-bad` | the partition's fast view against the flat partition in a wrapper, its failure on an uncorrected view, and the view step refusing a repeated check |
| `make counter-wrap`, `counter-wrap-bad` | every status counter of the decoder through its wrap, and the bench failing on broken counters |
| `make mutant-proof`, `mutant-proof-eco`, `mutant-proof-bad` | the miter of the partition and its surviving mutant, bounded and proved, in each revision, and the miter failing on two observable mutants |
| `make eco-rtl`, `function-slice-eco`, `function-part-eco`, `eco-bench-bad` | the ECO revision's sources from eco/, its function sign-off, and its bench failing on the frozen RTL and broken copies |
| `make part-eco`, `slice-eco-layout`, `eco-budget`, `eco-budget-bad`, `eco-check-bad` | the ECO on each level's routed database, the count of changed cells against the budget, and the planner's check failing on a wrong patch of the counter |
| `make slice-eco-timing` | setup, hold and clock slew of the top's ECO repaired against its final parasitics (not called by `make signoff`) |
| `make part-eco-signoff`, `slice-eco-signoff` | the whole sign-off run of each ECO level |
| `make signoff`, `handoff` | both revisions of every level from a clean checkout to GDS with the command and the own checks, then the hand-off views of both revisions |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere. `.ci/run` on a clean checkout took 21.9 minutes at commit
54ea89e on a new machine (empty HOME, its packages installed by the script)
while two flow runs went on beside it, 19.7 minutes at 9ded366, and 13.5
minutes at 3403df4 with the machine otherwise idle. The partition's synthesis,
floorplan and placement with their checks set the time. The function sign-off
of both levels and the quick checks run beside them and end first.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs a level off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`, default
/opt/orfs/flow), OpenROAD, Yosys with its built-in SystemVerilog front end,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU
make.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | the weight bank's simulation model |
| tb/ | the top-level testbench and its model package |
| model/ | the bit-exact Python model |
| tests/ | test cases and their generator, the model's self-test, the four-state benches |
| constraints/ | SDC by level and mode |
| flow/ | flow settings and hooks by level |
| scripts/, mk/ | the project's own checks and their make rules |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | the specification, the interface, the integration notes and the design review |
| runs/ | the run table, run records, layout pictures and report excerpts |
