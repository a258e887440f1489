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

The routed partition, 82.2 x 162.3 um (release 1.1's clean run of `make signoff`, the same partition as release 1.0): the four weight banks stand flush with
the outer long edges, two on each side with their pins toward the centre, and
every signal pin is on the south edge, which faces the spine.

![Routed slice beq_slice](runs/images/beq_slice_routed.png)

The routed slice, 335.3 x 339.9 um (release 1.1's clean run of `make signoff`, release-1.1-run-2): two rows of four
partitions with their pin edges on the spine, which runs east and west through
the middle and holds all of the top's own logic. The orange lines are the M7
straps that join each partition's M6 supply pins to the M8 and M9 mesh.

## Targets and results

Figures come from the release run of release 1.1 (release-1.1-run-2, a clean
`make signoff` at commit 796c983, runs/release-1.1.rst), named "release" in
the last column, where that run measured them. Its partition and ECO
partition are the same netlists as release 1.0's (part-route-6 and
part-eco-5), so partition figures that the run's logs did not give are those
runs' (with the scripts of commit 6461b6a and later), and a few older ones
name part-route-5 or slice-leaves-1, made with the scripts of commit 9ded366
(runs/runs.rst lists every run, and the records beside it explain them).
Timing, power and IR drop that involve the weight banks rest on their
typical-only Liberty, so they are estimates. The base top is the release
run's own: the top's register tree built before the tree builder, the chains
ordered after it, and the repair stage after routing (runs/release-1.1.rst;
the same top as slice-route-17 to within 0.2 ps). The ECO revision's top is
the patch of the exact-product mask on it with the ECO partition's views.
Power and static drop, and the sign-off rows, name stream-power-1
(runs/stream-power.rst): the whole sign-off runs of all four levels, with
`--release`, with power and drop taken over the workload's stream alone, on
layouts rebuilt from release 1.1's RTL and scripts, which repeat the release
run's timing. Release 1.0's figures are in runs/release-1.0.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 cycles per vector | 16 | bench `+test=workload`, `make function-slice` |
| Latency, last beat to first estimate | constant, at most 36 cycles | 33 for every vector | bench `+test=workload` |
| Bench on the RTL | every run passes | 12 of 12 runs pass | `make function-slice` |
| Mutants, slice level | 85% of 30, 70% of 20 in control | 100%, 100% | `make function-slice` |
| Mutants, partition level | 85% of 30, 70% of 20 in control | 100%, 95% (96.7%, 95% by the top-level bench alone) | `make function-part` |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | `make function-slice`, `function-part` |
| Partition cells at synthesis | about 26,000 | 28,017 and 4 banks | release |
| Top cells at synthesis | about 13,000 | 11,291 | release |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks, record check passes against runs/signoff.csv | stream-power-1, release |
| Partition outline and utilization | about 1:2, 52% | 82.188 x 162.270 um (13,337 um2), 52.5% | part-route-5 (the same outline in every later run) |
| Partition setup, SS, 5% OCV | no negative slack | +19.2 ps | release |
| Partition hold, FF | no negative slack | +20.2 ps | release |
| Partition static IR drop, at the streaming power | 1.0% of the 3% | 0.70% VDD, 0.66% VSS (estimate), in both revisions | stream-power-1 |
| Partition power, unmuted workload's stream | reported | 41.93 mW, 41.94 mW in the ECO revision (estimate; 30.42 mW averaged over the whole run in release) | stream-power-1 |
| Partition view against flat timing | no optimism for hold | fast arcs within 0.2 ps | `make view-check`, part-route-5 |
| SLVT share | at most 28% at each level | 0.3% partition, 0% top | `make targets-part`, `targets-slice` |
| Slice outline | fixed by the partitions, channels at most 10 um | 335.340 x 339.930 um (113,992 um2), channels 2.196 um | release |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks, record check passes against runs/signoff.csv | stream-power-1, release |
| Top setup and hold, every mode and corner | no negative slack | setup +14.1 ps at SS, hold +5.3 ps at FF (release 1.0: +23.4, +4.9) | release |
| Top slew | 320 ps data, 60 ps clock at TT | both pass; worst clock pin 36.2 ps (40.6 in release 1.0, 81.4 in slice-route-5) | release |
| Top equivalence to the synthesized netlist and the RTL | proved | equiv and rtl pass (release); in slice-leaves-1 rtl settled 55 of 11,654 compare points by 20,000 random cycles | release, slice-leaves-1 |
| Top DRC, V7 markers at the spine edges among them | none | PASS on 232 of the die's 1,156 windows, was 656 V7 markers | release |
| Top static IR drop, at the streaming power | 2.0% of the 3% | 0.87% VDD, 0.91% VSS (estimate), in both revisions (0.86% over the whole run in release) | stream-power-1 |
| Slice power, unmuted workload's stream | reported | 344.40 mW, 344.52 mW in the ECO revision, with each partition at the power of its own run (estimate; 249.91 mW averaged over the whole run in release) | stream-power-1 |
| Flat timing across both levels | no negative slack | PASS in both modes at SS and FF: func setup +14.1 ps at SS, hold +5.3 ps at FF; shift setup +706.8 ps, hold +5.3 ps | `make flat-timing`, release |
| Scan shift, routed netlists | every chain flushes | PASS: 8 chains in the partition, 9 chains of 4,544 bits at the top | `make scan-shift-part`, `scan-shift-slice`, release |
| Four-state, routed netlists | no unknown control output after reset | PASS at both levels, in both revisions | `make fourstate-netlist`, release |
| Top registers' clock spread, SS, derated | about 85 ps, late arrivals within about 22 ps (specification, Skew at the top's registers) | missed: 116.9 ps (386.0 to 502.9 ps), late arrivals within 56.4 ps (free registers 86.4 ps and 26.0 ps); best routed figure 108.4 ps in slice-route-18 (late arrivals 40.5 ps), 108.6 ps in slice-route-16; 172.1 ps in release 1.0 | `make targets-slice`, release; slice-route-16, slice-route-18 |
| Skew from a partition's boundary flops to the top's registers, SS / FF | within about 25 ps beyond the partition's own range | 12.3 / 4.6 ps beyond it; 93.8 / 73.6 ps beyond it in release 1.0 | `make targets-slice`, release |
| Top clock pin slew, TT | under 60 ps routed | 36.2 ps (40.6 ps in release 1.0) | `make targets-slice`, release |
| Top hold cells | derived by kind in the specification (about 310 on 118, 50 and 140 paths) | 325 cells on 119 link input, 37 functional and 166 scan link paths (the targets script's count; release 1.0's top reads 513 cells on 118, 95 and 281 paths by the same count); the flow inserted 387 at the tree step and 18 at global route (696 in release 1.0) | `make targets-slice`, release |
| Top detailed route | no violation | 8 left by the router, 0 after the repair stage; 50 minutes on eight threads, 1 h 40 min from synthesis to GDS | release |
| Views for the chip, both levels and revisions | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | 37 files built | `make handoff`, release |
| Surviving partition mutant | a better test, or shown equivalent | shown equivalent on the partition alone (bounded 48 cycles, then proved), in both revisions | `make mutant-proof`, `mutant-proof-eco`, in CI |
| ECO revision: bench, coverage, mutants | as the base | 12 of 12 runs, 100% / 100%, 30/30 and 20/20 (slice); 10 of 10, 30/30 and 19/20 (partition) | `make function-slice-eco`, `function-part-eco` |
| ECO partition: cells added, moved or resized | at most 150 | 64 added, none moved or resized | `make eco-budget`, release |
| ECO partition sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks, record check passes; setup +19.2 ps at SS, hold +21.4 ps at FF, 41.94 mW over the stream (estimate) | stream-power-1, release |
| ECO top: cells added, moved or resized | at most 50 | 29 added, 5 removed, none moved or resized | `make eco-budget`, release |
| ECO top sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks, record check passes; setup +14.1 ps at SS, hold +5.2 ps at FF, 344.52 mW over the stream (estimate) | stream-power-1, release |
| ECO revision, flat timing, scan shift, four-state | as the base | PASS: flat timing in both modes (func setup +14.1 ps at SS, hold +5.2 ps at FF), 8 partition chains and 9 top chains of 4,544 bits flushed, four-state at both levels | release |

## Status

RTL freeze is declared at commit f8c8176. Since then an RTL change needs a
reason from a report, a review or a failing test. The ECO revision's RTL is a
patch (eco/rtl.patch) that `make eco-rtl` applies to a copy.

Closed: the specification and the reference model, the RTL of both levels,
the top-level bench with twelve runs, mutants and coverage in CI, the
four-state reset check, the reset probe, the counter wrap bench, both levels
of both revisions to GDS, and their sign-off. One `make signoff` from a clean
checkout with an empty build folder rebuilt all four levels and gave SIGNOFF
PASS for `beq_part`, `beq_part_eco`, `beq_slice` and `beq_slice_eco`, each
run with `--release`, with flat timing, scan shift, four-state, the targets
scripts, the via-name check and the ECO budget passing, in 4 h 56 min (release
1.0, runs/release-1.0.rst), and again for release 1.1 in 4 h 58 min, with the
slice's view and LEF checks passing too (runs/release-1.1.rst).
signoff/pending holds no row.

The partition's chains end in lockup latches of its own, it holds no idle
cell apart from the tree builder's dummy loads on its clock nets, and its
views, written one corner a session from an SDC without a driving cell, match
the flat partition for hold (doc/design_review.rst, Physical review, C2, C5,
C6). The top's core clock is the designed trunk with the top's registers on
one register tree (C1), its broadcast, `scan_en` and `test_mode` nets are
buffer trees (C3), and its supply grid keeps the spine's via stacks off the
partitions' edges (C4, C10).

The ECO of the exact-product mask has its RTL as a patch, its bench (which
names the first vector of each new mask) and its function sign-off at both
levels. On the layout the partition's ECO adds 64 cells of the budget of 150
and the top's 29 of 50, neither moves or resizes a cell, both route clean, and
equiv and rtl prove each ECO netlist against the patched RTL. slice-eco-1 had
left bits 2 to 15 of the reserved-packet counter counting opcode 0x8, which
the planner's check now finds; slice-eco-2, on an older top, missed setup by
1.4 ps (runs/slice-eco.rst).

Missed targets and known weaknesses:

- Release 1.0's top registers spread over 172.1 ps at SS in slice-route-15,
  and their skew to a partition's boundary flops reached +111.2 ps (C1). The
  top's register branch is now built by the flow before the tree builder
  runs (doc/specification.rst, Clock tree; runs/slice-route-16.rst): at the
  tree step its registers spread over 86.6 to 88.2 ps against the
  specification's estimate of about 85 ps. Routed, release 1.1's top
  spreads over 116.9 ps with late arrivals within 56.4 ps; the free
  registers alone keep to 86.4 and 26.0 ps. Every leaf arrives later routed
  than estimated, and the more so the longer its clock path: the ring slots'
  gates, which hold 228 of the 315 leaves, come about 25 ps later than the
  egress slots' (runs/release-1.1.rst, Where the routed spread comes from).
  Their skew lies within 12.3 ps (SS) and 4.6 ps (FF) of a partition's own
  range, against about 25 ps. Three builds miss the spread target:
  slice-route-16 (108.6 ps), release 1.1 (116.9 ps), and slice-route-18
  (108.4 ps, late arrivals 40.5 ps), which balanced the leaves on a wire
  model fitted to the routed tops but landed 32.9 ps beyond the partitions'
  range at SS and was not kept (same record). The target stays missed; the
  derates alone take about 63 ps of the 85.
- The partition's `test_mode` pin is an unbuffered load of 22.8 fF inside the
  partition, and `cfg_clk` uses the tree builder's own tree (spread 81 ps at
  FF).
- The top's chains are now ordered after the balance, leaf by leaf (L3). In
  release 1.1 the top keeps 325 hold cells, on 119 link input, 37
  functional and 166 scan link paths, against the specification's derived
  118, 50 and 140 (slice-route-16: 327 on 118, 38 and 168). Release 1.0's top
  kept 513 on 118, 95 and 281 paths by the same count, of 696 that its flow
  inserted.
- The ECO planner's check is exhaustive only for cones of up to about four
  million source combinations, and random above that. Its proof is the
  sign-off's equivalence check.
- The ECO bench works out each mask's execute edge from the slice's ports,
  since a sign-off bench may not reach inside the design. `make eco-bench`
  checks that edge against the decoder's own execute strobe in every run, and
  `make eco-bench-bad` shows a copy that applies a mask one vector late
  failing. Its failure line cannot tell a mask applied one vector late from
  one never applied.
- The partition views carry no power figure, so the slice's power adds each
  partition's own run.
- The sign-off's power and drop take the workload's stream alone, 48 vectors
  back to back from the first beat to the last (723 ns). The workload loads
  every weight before its stream, so weight loading while vectors stream is
  in no power window. The activity comes from a run without cell delays, so
  glitch power is left out. The partition's worst drop point is the open
  rail end beside a west bank's clock buffer, 0.70% against 1.0%
  (runs/stream-power.rst).
- The top's detailed route took hours once fewer than 100 violations were
  left (slice-route-8: 3 h 23 min, 59 left), because the supply via stacks'
  M6 pads stood in the middle of the spine at every strap column. The grid
  now keeps those stacks on the spine's edge straps, with wider M5 straps
  (C10), and the detailed route takes about 40 minutes. A generated via whose
  name the partition also uses once failed lvs (slice-route-14), since the
  flow's GDS merge joins cells of the same name; the rail vias now have three
  columns and `make slice-via-check` compares the names, which guards against
  that case only.
- The top's timing repair stage after routing (`eco_timing.tcl`) changes a
  few nets and routes them again, and what extraction then shows varies: in
  slice-route-8 four pins over the slew limit, in slice-route-14 one scan
  link 15.3 ps short of hold at FF. It now runs twice, with a second slew
  pass on estimated wires for the nets that its buffers create. It repaired
  no setup until the first clean run of release 1.1 missed setup by 3.2 ps at
  SS on a path that it had read at -2.8 ps (runs/release-1.1.rst); it now
  repairs setup 5 ps above zero on the extracted parasitics before the hold
  repair, and on that run's top (slice-route-17) and in release 1.1's clean
  run setup passes by 14.1 ps. A round's second reading is still the only check
  that its rerouted nets did not cost setup again.
- The partition's ECO route takes the clock tree's double-spacing rule off its
  68 clock nets while it routes, and puts it back after, since the router
  could not clear the base route with it; the sign-off reads those nets at the
  technology's own spacing.

## Release

Release 1.0 is commit 76a51df. `make signoff`, run in a fresh clone with an
empty build folder from 03:47 UTC on 2026-12-22, rebuilt the partition, the
top, and both ECO levels to GDS and ended with exit status 0 after 4 h 55 min
49 s. It started at 502a5d0; at 05:29, while the top was in detailed routing,
the clone moved to 76a51df, which changes only records, the README and a
comment, and the ECO levels' sign-off runs, which read runs/signoff.csv, ran
after that. Its four whole runs, each `signoff run signoff/NAME.toml
--release`:

| Level | Result | Setup, SS | Hold, FF | Power (estimate) |
|---|---|---|---|---|
| beq_part | SIGNOFF PASS, 29 passed | +19.2 ps | +20.2 ps | 30.42 mW |
| beq_part_eco | SIGNOFF PASS, 30 passed | +19.2 ps | +21.4 ps | 30.44 mW |
| beq_slice | SIGNOFF PASS, 30 passed | +23.4 ps | +4.9 ps | 250.97 mW |
| beq_slice_eco | SIGNOFF PASS, 31 passed | +14.5 ps | +4.9 ps | 251.17 mW |

Its own checks passed: scan shift (8 partition chains; 9 top chains of 4,534
bits, 4,550 in the ECO), four-state at both levels of both revisions, flat
timing in both modes at SS and FF in both revisions, `targets-part` and
`targets-slice`, `slice-via-check`, and the ECO budget (64 of 150 in the
partition, 29 of 50 at the top); `make handoff` built 37 files. Its netlists
are those of part-route-6, slice-route-15, part-eco-5 and slice-eco-3. The
record is runs/release-1.0.rst. The run's build folder did not survive a
change of machine, so its reports are not kept beyond the excerpts there.

A second `make signoff` from a clean clone at 2185359, whose changes touch no
stage's input, ran on the replaced machine in 4 h 9 min (exit status 0) and
gave the same figures at every level, with every own check passing again.
The IR drop and clock slew figures in the table and both layout pictures come
from it.

Release 1.0 stays buildable from its commit: in a fresh clone, `git checkout
76a51df`, an empty build folder, and `make signoff`. The flow after it changes
only the top's clock tree, its chain order and the slice's hand-off views, so
the partition that it builds is release 1.0's.

Release 1.1 (the top's register tree built to its specification, the chains
ordered after it, the setup repair after routing, and slice views that a
chip can route and time) is commit 796c983. `make signoff`, run in a fresh
clone of it with an empty build folder from 06:56 UTC on 2026-12-23, rebuilt
all four levels and ended with exit status 0 after 4 h 58 min. Its four whole
runs, each `signoff run signoff/NAME.toml --release`:

| Level | Result | Setup, SS | Hold, FF | Power (estimate) |
|---|---|---|---|---|
| beq_part | SIGNOFF PASS, 29 passed | +19.2 ps | +20.2 ps | 30.42 mW |
| beq_part_eco | SIGNOFF PASS, 30 passed | +19.2 ps | +21.4 ps | 30.44 mW |
| beq_slice | SIGNOFF PASS, 30 passed | +14.1 ps | +5.3 ps | 249.91 mW |
| beq_slice_eco | SIGNOFF PASS, 31 passed | +14.1 ps | +5.2 ps | 250.10 mW |

Its own checks passed: scan shift, four-state, flat timing (both revisions,
both modes, SS and FF), `targets-part` and `targets-slice` (with the spread
and late-arrival targets reported as missed), the via-name check, the
slice's view check within 2 ps at SS, TT and FF and its failing copy, the
slice's LEF check, and the ECO budget; `make handoff` built 37
files. The record, with a before-and-after table against release 1.0, is
runs/release-1.1.rst. Both release tables give power averaged over the
whole workload run. Commits after 796c983 change records, documents, the
bench's printed figures and the sign-off's power window, none of them an
input of a layout stage; stream-power-1 signs off all four levels with that
window. A first clean run at b1ba4a1 missed the top's setup by 3.2 ps and was
stopped; that led to the setup repair after routing (same record).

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
| `make slice-eco` | the repair of the router's last violations on the routed top (`slice-final` also repairs slew and hold twice against the extracted parasitics) |
| `make reset-probe`, `reset-probe-bad` | the config FIFOs' pointers watched through resets at every phase, and the probe failing on a broken synchronizer |
| `make scan-shift-part`, `scan-shift-slice` | a pattern flushed through every scan chain of a netlist |
| `make flat-timing` | the top timed with its partitions flat, in both modes at both corners |
| `make targets-part`, `targets-slice` | the targets that the sign-off command does not measure |
| `make slice-abstract` | the routed top's LEF, and its Liberty for each corner from the flat slice with their check against flat timing (`slice-views`, `slice-view-check`; `slice-view-check-bad` fails on views written with the partitions as macros) |
| `make view-check`, `view-check-bad`, `view-arcs-bad` | the partition's fast view against the flat partition in a wrapper, its failure on an uncorrected view, and the view step refusing a repeated check |
| `make counter-wrap`, `counter-wrap-bad` | every status counter of the decoder through its wrap, and the bench failing on broken counters |
| `make mutant-proof`, `mutant-proof-eco`, `mutant-proof-bad` | the miter of the partition and its surviving mutant, bounded and proved, in each revision, and the miter failing on two observable mutants |
| `make eco-rtl`, `function-slice-eco`, `function-part-eco`, `eco-bench-bad` | the ECO revision's sources from eco/, its function sign-off, and its bench failing on the frozen RTL and broken copies |
| `make part-eco`, `slice-eco-layout`, `eco-budget`, `eco-budget-bad`, `eco-check-bad` | the ECO on each level's routed database, the count of changed cells against the budget, and the planner's check failing on a wrong patch of the counter |
| `make slice-eco-timing` | setup, hold and clock slew of the top's ECO repaired against its final parasitics, the last step of `slice-eco-layout` |
| `make eco-bench` | the ECO bench's mask execute edges checked against the decoder's strobe in all twelve runs (in CI) |
| `make slice-lef`, `slice-lef-check`, `slice-lef-check-bad`, `slice-lef-case` | the slice's LEF with its obstructions opened around the pins, the route of every pin to a wrapper's edge, its failure on the LEF as written, and the generator and check on a small case (in CI) |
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
