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

The routed slice, 335.3 x 339.9 um (slice-route-2): two rows of four
partitions with their pin edges on the spine, which runs east and west through
the middle and holds all of the top's own logic. The orange lines are the M7
straps that join each partition's M6 supply pins to the M8 and M9 mesh.

## Targets and results

Figures come from commit d956cec and the runs named in the last column (runs/runs.rst lists
every run, and the records beside it explain them). Timing, power and IR drop
that involve the weight banks rest on their typical-only Liberty, so they are
estimates. The top's figures marked slice-route-4 come from a route of the
committed clock structure, broadcast trees and grid that stopped before its
repair stages. Those marked "diagnostic copy" were read from a copy of its
database whose buffers were renamed as the flow now names them, so they are
not sign-off figures (runs/slice-route-4.rst).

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
| Slice outline | fixed by the partitions, channels at most 10 um | 335.340 x 339.930 um (113,992 um2), channels 2.196 um | slice-route-2, `make targets-slice` |
| Top registers' clock spread, SS | near the partition's own (59 ps) | 107 ps (latest arrivals within 49 ps), was 375 | slice-route-4, diagnostic copy |
| Skew from a partition's boundary flops to the top's registers, SS / FF | about 25 ps beyond the partition's own 33 ps range (specification, Skew at the top's registers) | -6 to +41 ps / -12 to +24 ps | slice-route-4, diagnostic copy |
| Top hold cells | in the hundreds | 552 (407 at the tree, 145 at global route), was about 3,200 | slice-route-4 |
| Top global-route overflow | none | 0 | slice-route-4 |
| Top detailed route | no violation | 176 router violations, 150 of them in one window of the spine (open) | slice-route-4 |
| Top V7 markers at the spine edges | none | 0 at the floorplan, was 656; not run on a routed top since | deck on the floorplan's grid (runs/images/beq_slice_pdn_edge.png) |
| Top equivalence to the synthesized netlist and the RTL | proved | equiv and rtl pass, 1,160 of 1,160 partition inputs equal | slice-route-4, diagnostic copy |
| Top setup and hold, every mode and corner | no negative slack | setup +45.4 ps, hold +3.5 ps | slice-route-4, diagnostic copy |
| Top slew | 320 ps data, 60 ps clock at TT | 333 ps at 11 data pins, 83 ps at 4 clock pins, before repair (open) | slice-route-4, diagnostic copy |
| Top static IR drop | 2.0% of the 3% | 0.72% (estimate) | slice-route-4, diagnostic copy |
| Slice power, unmuted workload | reported | 6.7 mW for the top's cells and 8 x 30.4 mW for the partitions, about 250 mW (estimate) | slice-route-4 and part-route-5 |
| Slice sign-off | SIGNOFF PASS | not signed off: no whole run since slice-route-2 (open checks in signoff/pending) | slice-route-4 |
| Flat timing across both levels | no negative slack | functional mode passes (hold +26.3 ps SS, +3.5 ps FF); shift mode misses hold by 16.7 ps from the config inputs into the packet FIFO (open) | `make flat-timing`, slice-route-4, diagnostic copy |
| Scan shift, routed top | every chain flushes | 9 chains, PASS | `make scan-shift-slice`, slice-route-2 |
| Four-state, routed netlists | no unknown control output after reset | PASS at both levels | `make fourstate-netlist`, slice-route-2 and part-route-3 |
| Surviving partition mutant | a better test, or shown equivalent | shown equivalent on the partition alone (bounded 48 cycles, then proved) | `make mutant-proof`, in CI |
| ECO revision: bench, coverage, mutants | as the base | 12 of 12 runs, 100% / 100%, 30/30 and 20/20 (slice); 10 of 10, 30/30 and 19/20 (partition) | `make function-slice-eco`, `function-part-eco` |
| ECO partition: cells added, moved or resized | at most 150 | 61 | part-eco-2, `make eco-budget-part` |
| ECO partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, frozen placement (2 resized flops moved) and record fail; setup +27.7 ps, hold +23.9 ps (open) | part-eco-2 |
| ECO top: cells added, moved or resized | at most 50 | not run: needs a routed top | |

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
(doc/design_review.rst, Physical review, C2, C5, C6).

Open: the slice `beq_slice` is not signed off. Its last whole sign-off run
(slice-route-2) gave SIGNOFF FAIL. The top has since been routed once on the
designed clock structure, broadcast trees and grid (slice-route-4). On that
route equivalence to the RTL, setup and hold at every corner, IR drop and
flat timing in functional mode pass (read on a diagnostic copy, see the
table), but 176 router violations remain in one crowded window of the spine,
where the ingress ring's slots sit, and the repair stages did not run. That
route also found a name clash between buffers and their nets and a scan chain
ending on a synchronizer, both fixed in the flow and checked through global
route. signoff/pending keeps each open check with its figure. The spine's
placement in the ingress window is the next change, and the top's whole run
and the release run follow it. The design is not signed off.

The ECO of the exact-product mask has its RTL, bench (which names the first
vector of each new mask) and function sign-off. Its layout stage ran on the
signed-off partition (part-eco-2): 61 cells changed of the budget of 150, and
the ECO partition's whole sign-off passed 28 checks and failed frozen
placement, because two resized flops moved, and record. A second run with
padding on new cells only still moved one resized flop, and the router left
196 violations on the gated operand clocks in both runs, which are not yet
understood (runs/part-eco.rst). The top's ECO layout, the hand-off
views of both revisions and release 1.0 are open.

## Release

No release has been made. One `make signoff` was started from a clean
checkout at commit 119d244. It synthesized the partition with SLVT cells,
because the clock-tree target reached synthesis through ORFS without the
placement target's cell list, so it was stopped during the partition's sign-off.
The make rules now run placement and its checks first. `make signoff` now
runs both revisions, with the independent branches side by side.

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
folder elsewhere. `.ci/run` on a clean checkout took 18.8 minutes at commit
d956cec and 17.9 minutes at 90144ae, with the formal mutant check added, on
the shared 15-core machine while a layout ECO ran beside it, against 31 minutes when the checks ran one
after another. The partition's synthesis, floorplan and placement with their
checks set the time. The function sign-off of both levels and the quick
checks run beside them and end first.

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
