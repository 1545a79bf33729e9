# Tool calls, included by the top Makefile

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build
SYNTH_DIR ?= $(BUILD_DIR)/synth
LAYOUT_DIR ?= $(BUILD_DIR)/layout
FLOW_CONFIG ?= flow/config.mk
THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

RTL_FILES ?= rtl/srr_pkg.sv $(filter-out rtl/srr_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/srr_func.sdc
SYNTH_NETLIST ?= $(SYNTH_DIR)/srr.v

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Layout with the flow scripts, taking the netlist as it is
LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  NUM_CORES=$(THREADS)

.PHONY: floorplan place
floorplan: $(SYNTH_NETLIST)
	$(LAYOUT_MAKE) floorplan

place: $(SYNTH_NETLIST)
	$(LAYOUT_MAKE) place

# Placed layout as DEF, since only the layout tool reads its own database
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/srr/base
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def

$(LAYOUT_RESULTS)/3_place.odb: $(SYNTH_NETLIST)
	$(LAYOUT_MAKE) place

$(PLACED_DEF): $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit $(TOOLS_DIR)/write_def.tcl > $(LAYOUT_DIR)/write_def.log 2>&1

.PHONY: placed_def
placed_def: $(PLACED_DEF)
