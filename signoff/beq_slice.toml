include = "signoff/beq_slice.common.toml"
design = "design.json"

[files]
synth = "build/beq_slice/results/asap7/beq_slice/base/1_2_yosys.v"
odb = "build/beq_slice/results/asap7/beq_slice/base/6_final.odb"
gds = "build/beq_slice/results/asap7/beq_slice/base/6_final.gds"

# Partition views
# The routed partition's by default. CI's early run of the top names those of its placed partition (-D).
[vars]
part_views = "build/beq_part/results/asap7/beq_part/base"
part_lef = "build/beq_slice/beq_part.lef"
