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

The routed slice, 335.3 x 339.9 um (slice-route-5): two rows of four
partitions with their pin edges on the spine, which runs east and west through
the middle and holds all of the top's own logic. The orange lines are the M7
straps that join each partition's M6 supply pins to the M8 and M9 mesh.

## Targets and results

Figures come from commit e06a654 and the runs named in the last column
(runs/runs.rst lists every run, and the records beside it explain them).
Timing, power and IR drop that involve the weight banks rest on their
typical-only Liberty, so they are estimates. The top's figures come from
slice-route-5, the first route of the top that ended clean, on the views of
the signed-off partition part-route-5 (runs/slice-route-5.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 cycles per vector | 16 | bench `+test=workload`, `make function-slice` |
| Latency, last beat to first estimate | constant, at most 36 cycles | 33 for every vector | bench `+test=workload` |
| Bench on the RTL | every run passes | 12 of 12 runs pass | `make function-slice` |
| Mutants, slice level | 85% of 30, 70% of 20 in control | 100%, 100% | `make function-slice` |
| Mutants, partition level | 85% of 30, 70% of 20 in control | 100%, 95% (96.7%, 95% by the top-level bench alone) | `make function-part` |
| Coverage, lines and branches | 90% each | 100% and 100% at both levels | `make function-slice`, `function-part` |
| Partition cells at synthesis | about 26,000 | 28,017 and 4 banks | part-route-5 |
| Top cells at synthesis | about 13,000 | 11,291 | `make slice-synth` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded in runs/signoff.csv | part-route-5 |
| Partition outline and utilization | about 1:2, 52% | 82.188 x 162.270 um (13,337 um2), 52.5% | part-route-5 |
| Partition setup, SS, 5% OCV | no negative slack | +26.8 ps | part-route-5, sign-off |
| Partition hold, FF | no negative slack | +23.9 ps | part-route-5, sign-off |
| Partition static IR drop | 1.0% of the 3% | 0.68% (estimate) | part-route-5, sign-off |
| Partition power, unmuted workload | reported | 30.4 mW (estimate) | part-route-5, sign-off |
| Partition view against flat timing | no optimism for hold | fast arcs within 0.2 ps | `make view-check`, part-route-5 |
| SLVT share | at most 28% at each level | 0.3% partition, 0% top | `make targets-part`, `targets-slice` |
| Slice outline | fixed by the partitions, channels at most 10 um | 335.340 x 339.930 um (113,992 um2), channels 2.196 um | slice-route-5, `make targets-slice` |
| Top registers' clock spread, SS | near the partition's own (59 ps) | 101 ps (latest arrivals within 35 ps), was 375 (missed, see Status) | slice-route-5, `make targets-slice` |
| Skew from a partition's boundary flops to the top's registers, SS / FF | about 25 ps beyond the partition's own 33 ps range (specification, Skew at the top's registers) | -22 to +8 ps / -26 to +15 ps | slice-route-5, `make targets-slice` |
| Top hold cells | in the hundreds | 773 (580 at the tree, 187 at global route, 6 at the repair stage), was about 3,200 | slice-route-5 |
| Top global-route overflow | none | 0 | slice-route-5 |
| Top detailed route | no violation | 0 after the repair stage (the router left 3, at one supply strap) | slice-route-5 |
| Top DRC, V7 markers at the spine edges among them | none | PASS on 232 of the die's 1,156 windows, was 656 V7 markers | slice-route-5, sign-off drc |
| Top equivalence to the synthesized netlist and the RTL | proved | equiv and rtl pass (rtl: 55 of 11,654 compare points by 20,000 random cycles) | slice-route-5, sign-off |
| Top setup and hold, every mode and corner | no negative slack | setup +7.5 ps at SS, hold +5.1 ps at FF | slice-route-5, sign-off |
| Top slew | 320 ps data, 60 ps clock at TT | data passes; 22 clock pins over 60 ps, up to 81.4 ps, on two leaf nets (open) | slice-route-5, sign-off |
| Top static IR drop | 2.0% of the 3% | 0.75% (estimate) | slice-route-5, sign-off |
| Slice power, unmuted workload | reported | 250.7 mW, with each partition at the 30.4 mW of its own run (estimate) | slice-route-5, sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, drc and lvs among them; clocks (slew) and record open | slice-route-5 |
| Flat timing across both levels | no negative slack | PASS in both modes: setup +7.5 ps at SS, hold +19.0 ps at SS and +5.1 ps at FF | `make flat-timing`, slice-route-5 |
| Scan shift, routed top | every chain flushes | 9 chains, 18,451 flops, PASS | `make scan-shift-slice`, slice-route-5 |
| Four-state, routed netlists | no unknown control output after reset | PASS at both levels | `make fourstate-netlist`, slice-route-5 and part-route-5 |
| Surviving partition mutant | a better test, or shown equivalent | shown equivalent on the partition alone (bounded 48 cycles, then proved) | `make mutant-proof`, in CI |
| ECO revision: bench, coverage, mutants | as the base | 12 of 12 runs, 100% / 100%, 30/30 and 20/20 (slice); 10 of 10, 30/30 and 19/20 (partition) | `make function-slice-eco`, `function-part-eco` |
| ECO partition: cells added, moved or resized | at most 150 | 64 added, none moved or resized | part-eco-4, `make eco-budget-part` |
| ECO partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded in runs/signoff.csv; setup +26.8 ps, hold +23.9 ps | part-eco-4 |
| ECO top: cells added, moved or resized | at most 50 | 24 added (22 patch cells and 2 buffers), 5 removed, none moved | slice-eco-1, `make eco-budget-slice` |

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
idle cell, and its views match the flat partition for hold
(doc/design_review.rst, Physical review, C2, C5, C6). The ECO partition
`beq_part_eco` is signed off too (part-eco-4, recorded).

Open: the slice `beq_slice` is not signed off. slice-route-5 is its first
route that ends with no violation, after the spine's cells were spread
evenly and the repair stage learned to take a supply via stack out of the
router's way. Its whole sign-off run gives SIGNOFF OPEN: 28 checks pass, among them equiv, rtl, lvs, drc (232 of 1,156 windows), slack (setup +7.5 ps at SS, hold +5.1 ps at FF), electrical and IR drop, and only clocks and record stay open. Flat timing
passes in both modes at SS and FF, scan shift flushes all 9 chains and
four-state passes on its netlist. Two of the plan's clock figures are
missed: 22 clock pins on two leaf nets of the register tree read up to 81.4 ps
at TT against 60 ps, because the spread placement let those leaves reach
79 um (the fix, splitting such leaves, is not made yet), and the top's
registers spread over 101 ps at SS against the partition's 59 ps.
signoff/pending keeps each open check with its figure.

The ECO of the exact-product mask has its RTL, bench (which names the first
vector of each new mask) and function sign-off at both levels. On the layout
the partition's ECO (part-eco-4) adds 64 cells of the budget of 150, moves
none and passes its whole sign-off. The top's ECO (slice-eco-1, on
slice-route-5 with part-eco-4's views) adds 24 cells of the budget of 50 and
routes clean. Its sign-off passes frozen, slack and lvs but fails equiv and gate-level simulation: the patch left bits 2 to 15 of the reserved-packet counter still counting opcode 0x8, which the planner's own check did not see (runs/slice-eco.rst). The top's views do not build yet (FLW-0937 on an input checked against both clocks), so the hand-off views of both revisions and release
1.0 are open.

## Release

No release has been made, and `make signoff` has not yet run end to end. One
attempt from a clean checkout at commit 119d244 synthesized the partition with
SLVT cells, because the clock-tree target reached synthesis through ORFS
without the placement target's cell list, and it was stopped. The make rules
now run placement and its checks first. Every stage that `make signoff` runs
has since run on its own: the partition and its views (part-route-5), the
partition's ECO (part-eco-4), the top to GDS (slice-route-5) and the top's ECO
(slice-eco-1), each with its sign-off run; the top's views and the hand-off have not built. The release run needs about six
hours on this machine, most of it in the top's detailed route.

The outline of the top is 335.340 x 339.930 um (113,992 um2). Each partition
is 82.188 x 162.270 um, the plain channels are the partition's two row halos
(2.16 um) rounded up to the M5 track grid that the macro placer uses
(2.196 um), and the spine is 15.39 um (57 rows), sized for the east-west wires
of its busiest cut. Tolentino-BEQ slice specification, Floorplan gives the
derivation.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking the tools.
It runs the model's self-test, checks that the committed test cases match their
generator, runs the four-state reset check, the reset probe, the decoder's
counter bench and the formal check of the partition's surviving mutant, runs the function sign-off (bench, coverage, mutants) at both
levels, takes the partition through placement with its floorplan and scan
checks (including the checks that must fail on broken inputs), and runs the
early sign-off on the placed partition and on the top's synthesized netlist
over the placed partition's views. The checks run four at a time, with thread
counts that keep the run within 15 cores. CI places the partition and
synthesizes the top in build/ci, which it empties first, so it never writes
build/beq_part or build/beq_slice, where the top's flow reads the routed views.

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
| `make slice-eco` | the repair of the router's last violations on the routed top (`slice-final` also repairs slew and hold once against the extracted parasitics) |
| `make reset-probe`, `reset-probe-bad` | the config FIFOs' pointers watched through resets at every phase, and the probe failing on a broken synchronizer |
| `make scan-shift-part`, `scan-shift-slice` | a pattern flushed through every scan chain of a netlist |
| `make flat-timing` | the top timed with its partitions flat, in both modes at both corners |
| `make targets-part`, `targets-slice` | the targets that the sign-off command does not measure |
| `make slice-abstract` | the routed top's LEF and its Liberty for each corner, one corner a session |
| `make view-check`, `view-check-bad` | the partition's fast view against the flat partition in a wrapper, and its failure on an uncorrected view |
| `make counter-wrap`, `counter-wrap-bad` | every status counter of the decoder through its wrap, and the bench failing on broken counters |
| `make mutant-proof`, `mutant-proof-bad` | the miter of the partition and its surviving mutant, bounded and proved, and the miter failing on two observable mutants |
| `make eco-rtl`, `function-slice-eco`, `function-part-eco`, `eco-bench-bad` | the ECO revision's sources from eco/, its function sign-off, and its bench failing on the frozen RTL and broken copies |
| `make part-eco`, `slice-eco-layout`, `eco-budget`, `eco-budget-bad` | the ECO on each level's routed database, and the count of changed cells against the budget |
| `make part-eco-signoff`, `slice-eco-signoff` | the whole sign-off run of each ECO level |
| `make signoff`, `handoff` | both revisions of every level from a clean checkout to GDS with the command and the own checks, then the hand-off views of both revisions |

`build/` holds every result and is never committed. It may be a link to a
folder elsewhere. `.ci/run` on a clean checkout took 13.5 minutes at commit
3403df4 with the machine otherwise idle, and 23.8 minutes at 8e397f8 while the
top's router and a sign-off run went on beside it, against 31 minutes when the
checks ran one after another. The partition's synthesis, floorplan and
placement with their checks set the time. The function sign-off of both
levels and the quick checks run beside them and end first.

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
