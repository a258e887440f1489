# beq_slice: ORFS settings by stage
SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = beq_slice
export PLATFORM = asap7

# Sources and constraints
ifeq ($(strip $(SLICE_RTL)),)
  $(error SLICE_RTL is empty: run the flow through the project Makefile)
endif
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_FLOW_DIR)/flow.sdc
export SLICE_FUNC_SDC = $(PROJECT_DIR)/constraints/beq_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Partition abstract
# beq_part is a hard macro here: its LEF gives the outline, pins and M6 supply straps, and its Liberty the arcs.
ifeq ($(strip $(PART_LEF)),)
  $(error PART_LEF is empty: run the flow through the project Makefile)
endif
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB_SLOW)

# Libraries and corners
# DONT_USE_CELLS is given on make's command line.
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# Synthesis
# Units keep their names, so that cells can be counted per unit and the mid-spine registers found by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline follows from the partition's LEF, so floorplan.tcl derives it in the session.
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
# Pins are placed after a first placement of the cells, within the edge ranges of pins.tcl, one track apart: the
# spine's 185 west pins share its height on M4 and M6.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/spine_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The spine is short of routing, not of area: its cells fill 46% of its rows, yet at a target density of 0.60 the
# ingress ring packed x = 110 to 150 um to 72-79% while the east end stayed nearly empty, and the router left 150 of
# its 176 violations there, on M2 to M4. A site of padding on each side of every cell keeps room for pin access and
# through wires on those layers, and the target density, counted with the padding, spreads the cells over the whole
# spine.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.56
export TNS_END_PERCENT = 100

# Clock tree
# The pre-tree hook builds the trunk and the partition branch and names the register roots for the tree builder.
# The post-tree hook balances the branches against the partitions' internal latency, which it reads from the clock
# tree path arcs of the slow view. The tree step repairs nothing itself: the post-tree hook reads the SDC again, so
# that repair sees the port budgets against the built tree.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SLICE_TIMING_SDC = $(SLICE_FLOW_DIR)/flow.sdc
# The tree step's default double spacing on the trunk nets costs the spine about two tracks for every clock net that
# crosses it, and the ingress ring's gated slot trees cross it a hundred times, so the tree gets no non-default rule.
# The builder's own leaf clusters reached 100 um along the spine, and their far pins 94 ps of slew at TT once
# routed, so a cluster is held to 24 sinks within 40 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 -repair_clock_nets   -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global and detailed routing
# Signals stay on M2 to M7, as set for the floorplan. The partitions' abstracts block M1 to M6 over their whole
# area, so the top's wires cross the partitions on M7 alone.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/pre_grt.tcl
export SKIP_REPORT_METRICS = 1
# The router reached 40 violations by its seventh pass and held there, at about three minutes a pass on one or two
# busy threads, so it stops after ten. The violations left go to the scripted repair stage (slice-eco).
export DETAILED_ROUTE_END_ITERATION = 10

# Finishing
# The platform gives M8 and M9 no resistance, so the final report's drop analysis stops (PSM-0021) until they get
# the extraction rules' values. The partitions' layout comes from their own GDS.
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW_DIR)/final_timing.tcl
ifneq ($(strip $(PART_GDS)),)
  export ADDITIONAL_GDS = $(PART_GDS)
endif
