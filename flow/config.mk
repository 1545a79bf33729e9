# Malaga-SRR layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = srr
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/srr.v
export SDC_FILE = $(PROJECT_DIR)/constraints/srr_func.sdc
export SCAN_SDC_FILE = $(PROJECT_DIR)/constraints/srr_shift.sdc

# Libraries, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export SRAM_MASTERS = fakeram7_64x256 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# The platform sets its own list after this file, so the list is held with override.
# DFFHQx4 is barred because it has no scan twin, and the RVT and SLVT flops so that every flop
# stays LVT. Scan flops and clock gates are barred in every flavour, so no repair resizes them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 1.25
export CORE_MARGIN = 2.16

# Outline fixed at RTL freeze: a core of 235.548 x 294.840 um in a die of 239.868 x 299.160 um
export CORE_SITES = 4362
export CORE_ROWS = 1092

export MACRO_EDGE_KEEPOUT = 10
export MACRO_CHANNEL = 12
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Keep cells 2 um off the macros, as the rows are, so that the channels hold the bank logic and
# the edge bands stay free for the pass-through fences
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/fences.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Report the ECO path groups after each stage that times the design
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/eco_groups.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/eco_groups.tcl

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export SCAN_CORE_CHAINS = 16
export SCAN_FABRIC_CHAINS = 2

# Every chain starts and ends among its share of the flops within this many um of its clock's
# westmost flop, well inside the 60 um of scan pin reach that the floorplan check allows
export SCAN_WEST_DEPTH = 30

# Clock trees in LVT BUFx12. One call builds both trees, each from its own port, so that the gated
# branches and the SRAM clock pins are balanced against the registers. The skew limit keeps the
# tree from spending skew on data paths. Leaf clusters stay within 25 um, because a leaf of 18 gated
# prefetch flops spread over 37 x 33 um reached a clock slew of 63.9 ps at TT, over the 60 ps limit.
#
# The SRAM clock pins stay on the tree. Hung after it on the nearest leaf without a clock gate, the
# block-store and state-store SRAMs, whose registers are all gated, were clocked up to 270 ps late.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 30 -no_inverters -sink_clustering_enable -sink_clustering_max_diameter 25

# Repair after the trees, in the hook, against the SDC read again. The flow unsets SDC_FILE after
# the floorplan, so the hook takes the path under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNC_SDC_FILE = $(SDC_FILE)

# Repair hold to 10 ps, because sign-off read the fast corner up to 6 ps worse than the flow did.
# The route stage drops HOLD_SLACK_MARGIN, so its repair takes the margin under a name of its own.
export HOLD_SLACK_MARGIN = 10
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Repair setup to 15 ps, because sign-off read the routed slow corner 9 ps worse than the flow did
export SETUP_SLACK_MARGIN = 15
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)

# Setup margin of the bank-grant paths in every repair, for the second ECO's urgent arbiter
export ECO_GRANT_MARGIN = 180

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
