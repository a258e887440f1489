include = "signoff/beq_part.limits.toml"
design = "designs/beq_part_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/beq_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beq_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Power window: the streaming part of the workload run alone, from its first beat to its last, as the bench prints
# them, so that the datapath runs at its sustained rate of one beat a cycle through the window
[power]
from_ns = "stream_first_ns"
to_ns = "stream_last_ns"

# One-cycle core resets at every edge of a replay pair, which only the partition's own ports can apply
[[extra_bench]]
top = "beq_part_reset_tb"
files = ["tests/units/beq_part_reset_tb.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"

# Partition port budgets: every port is registered on both sides, and the top's launch and capture registers take
# the rest of the period across the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["wr_addr[8]", "wr_addr[9]"]
reason = "write address bits 9:8 are ignored by the specification's partition address map"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that end the partition's eight scan chains, on the partition's own clock"

# Results of the layout ECO, written beside the base revision's (make part-eco)
[files]
synth = "build/beq_part/results/asap7/beq_part/eco/1_2_yosys.v"
odb = "build/beq_part/results/asap7/beq_part/eco/6_final.odb"
gds = "build/beq_part/results/asap7/beq_part/eco/6_final.gds"

# The ECO is a patch on the routed base partition: new cells only, placed in free sites, with the floorplan, pins,
# macros and clock tree as they were. Netlist and logic change by design, and the router may move any wire.
[frozen]
start = "build/beq_part/results/asap7/beq_part/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["exact_mask*"]
reason = "the two exact_mask flops are the ECO's new registers, which join a leaf net of the existing register tree as its only new sinks"
