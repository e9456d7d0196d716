# ORFS design configuration of lookup_engine

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(PROJECT_DIR)/design.json)
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform/asap7

# 12 of the 15 cores. At 6 the detailed route took 50 to 54 min on one machine
# and over 1 h 30 min on a slower one (46 min for its first iteration alone),
# where a whole run no longer fits in a working day. runs/049 at 6 threads and
# runs/051 at 12 gave the same routed results.
export NUM_CORES = 12

# LVT first: it gives the flops, ties, fillers and clock buffers. RVT and SLVT
# are there for sizing, and SLVT is held to its share after each repair.
export ASAP7_USE_VT = LVT RVT SLVT

# Macros
MACROS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners. The macros have one typical view, which serves both corners and is
# derated by 10% in the constraints.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner, which sign-off times too, for the sessions that read it
# alone (make port-slack, the clock pin slew of the tree stage)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Stage margins, in ps. Before the tree the clock is ideal and wires are only
# estimated, so the floorplan repairs setup to zero slack and no further, and
# hold is left alone until the tree exists. The later stages set their own
# margins below, which their hooks put in place before repair.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0

# Wire RC of the estimates, with the clock on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

#
# Synthesis
#

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang

# The stock adder map (FAx1, HAxp5) gives slow ripple adders at this size. Without it
# and without ABC's generic pass in synth, ABC maps the adders for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Checks the constraints as read, then swaps every flop for its scan twin.
export POST_SYNTH_TCL = $(FLOW_DIR)/post_synth.tcl

#
# Floorplan
#

# Outline frozen at RTL freeze: die and core width and height in um
export FLOORPLAN_OUTLINE = 274.752 174.960 266.112 166.320
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# Pins are placed with the floorplan. As a footprint script they also keep
# ORFS from running its own pin placer again during placement.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

#
# Placement
#

# The cells need 39% of the free area. At 0.62 they stay close to their macros
# and ports and leave a third of each bin for the tree, repair and hold buffers.
export PLACE_DENSITY = 0.62

# Spare cell groups go in fixed before global placement. The hook after it
# stitches the chains and then adds the spare flops.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# The stock metrics time every path at every stage. Our hooks write the reports
# we read, so the stock ones are skipped.
export SKIP_REPORT_METRICS = 1

#
# Clock tree
#

export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# The tree builder builds from the root buffer at the port down to the clock
# gates and the cluster drivers that flow/pre_cts.tcl places, not below them.
# Leaf clusters of at most 10 drivers within 30 um keep the leaf stage under
# about 60 ps. Its buffers are SLVT, as are the gates and drivers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {clk_root ring_clk} \
	-sink_clustering_size 10 -sink_clustering_max_diameter 30 \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# The tree is balanced by flow/cts_balance.tcl and timing repaired by
# flow/cts_repair.tcl, each in a session of its own, once the constraints
# have been read again with the tree and its wires, so that the port budgets
# follow the clock arrival as sign-off reads it. ORFS no longer holds SDC_FILE there, hence a name
# of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Setup keeps 20 ps for what routing adds over the placement estimate (detours
# and vias, which the estimate does not see). Hold keeps 10 ps at every corner
# because routed clock wires shift the leaf arrivals by a few ps each way.
export CTS_SETUP_SLACK_MARGIN = 20
export CTS_HOLD_SLACK_MARGIN = 10

#
# Routing
#

export MIN_ROUTING_LAYER = M2
# Clock nets on M5 to M7, so that their wires follow the M5 estimate of the
# tree and repair steps (the stock M4 gave 49.5 ohm/um routed, runs/045).
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# The stock global route session read the tree stage's constraints before
# any wire, so it only routes, and flow/grt_wires.tcl writes its routes'
# estimate as SPEF. flow/grt_repair.tcl repairs in a session of its own, with
# those wires read before the constraints (flow/load_wires.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_wires.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# After global routing the wires follow their routes, and only the difference
# between the platform's RC and extraction is left, so setup keeps 10 ps. Hold
# keeps 5 ps because detailed routing still moves wires.
export GRT_SETUP_SLACK_MARGIN = 10
export GRT_HOLD_SLACK_MARGIN = 5

# Repair on the routed database (flow/eco.tcl), timed with extracted
# parasitics. Setup keeps 5 ps because sign-off extracts again on its own and
# its delays need not match ours to the ps. Hold keeps 3 ps because the nets
# routed again for the repair move a little.
export ECO_SETUP_SLACK_MARGIN = 5
export ECO_HOLD_SLACK_MARGIN = 3
# Hold into the macros keeps 5 ps, because the SRAMs have a typical view only,
# derated, and runs/058's worst hold path at FF (+3.1 ps) ran into one.
export ECO_MACRO_HOLD_SLACK_MARGIN = 5

#
# Finishing
#

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final.tcl

# The fakeram and fakeregfile views have no layout.
export GDS_ALLOW_EMPTY = fake.*
