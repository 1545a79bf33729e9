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

# Cells and registers by unit, from a second synthesis that keeps the units as modules
UNIT_MODULES ?= replay_out replay_walk block_store dictionary capture bin_writer passthrough status reset_ctrl
UNIT_DIR ?= $(SYNTH_DIR)/units
UNIT_REPORT ?= $(SYNTH_DIR)/units.rpt

$(UNIT_REPORT): $(SYNTH_NETLIST) $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/unit_cells.tcl
	mkdir -p $(UNIT_DIR)
	SYNTH_THREADS=$(THREADS) SYNTH_UNITS="$(UNIT_MODULES)" $(GATESYN) $(TOOLS_DIR)/unit_cells.tcl $@ $(SYNTH_DIR)/synth.log \
	  $(UNIT_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(UNIT_DIR)/synth.log 2>&1 || (tail -20 $(UNIT_DIR)/synth.log; exit 1)
	cat $@

.PHONY: unit-cells
unit-cells: $(UNIT_REPORT)

# Layout with the flow scripts, taking the netlist as it is, and with laypnr's repair of the routed
# layout after detailed routing
LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)/post_route.tcl) \
  NUM_CORES=$(THREADS)

LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/srr/base

.PHONY: floorplan place
floorplan: $(SYNTH_NETLIST)
	$(LAYOUT_MAKE) floorplan

place: $(LAYOUT_RESULTS)/3_place.odb

# Stages from the floorplan on. Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they differ, and the flow's do- targets run a stage without looking at dates, so a stage
# is redone only when the content of its inputs changes. The stage databases stay, so each stage
# starts from the last one.
STAMP_DIR = $(LAYOUT_DIR)/stamps
LAYOUT_SETTINGS = $(FLOW_CONFIG) $(wildcard constraints/*.sdc)

# Settings count without their comments and blank lines, so that a reworded comment redoes nothing
define write_stamp
	mkdir -p $(STAMP_DIR)
	for file in $(filter-out FORCE,$^); do \
	  case $$file in \
	    *.mk|*.tcl|*.sdc) echo "$$(grep -v -E '^[[:space:]]*(#|$$)' $$file | sha256sum | cut -d' ' -f1)  $$file" ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

define run_stage
	$(LAYOUT_MAKE) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || (tail -30 $(LAYOUT_DIR)/$(1).log; exit 1)
	grep -h -E "^(worst slack|tns|flavours:|eco groups:)|GRT-901[01]|RCX-091[01]|Number of violations =|Total wire length =|IR drop" \
	  $(LAYOUT_DIR)/$(1).log | tail -8 || true
endef

.PHONY: FORCE
FORCE:

# The ECO revision takes the routed base through stages of its own in place of the flow's
ifeq ($(VARIANT),eco)
include $(TOOLS_DIR)/eco.mk
else

# The netlist is taken into the flow by date, and the floorplan and placement are redone from it
$(STAMP_DIR)/place: $(SYNTH_NETLIST) $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/pdn.tcl flow/scan.tcl flow/fences.tcl flow/place_repair.tcl flow/eco_margin.tcl FORCE
	$(write_stamp)

$(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc &: $(STAMP_DIR)/place
	$(LAYOUT_MAKE) $(abspath $(LAYOUT_RESULTS))/1_synth.odb > $(LAYOUT_DIR)/synth.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/synth.log; exit 1)
	$(call run_stage,place,do-floorplan do-place)

# Placed layout as DEF, since only the layout tool reads its own database
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def

$(PLACED_DEF): $(LAYOUT_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit $(TOOLS_DIR)/write_def.tcl > $(LAYOUT_DIR)/write_def.log 2>&1

.PHONY: placed_def
placed_def: $(PLACED_DEF)

$(STAMP_DIR)/cts: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc $(LAYOUT_SETTINGS) \
    flow/clock_tree.tcl flow/post_cts.tcl flow/eco_margin.tcl flow/eco_groups.tcl flow/flavours.tcl FORCE
	$(write_stamp)

$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc &: $(STAMP_DIR)/cts
	$(call run_stage,cts,do-cts)

$(STAMP_DIR)/grt: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc $(LAYOUT_SETTINGS) flow/global_route.tcl \
    flow/post_global_route.tcl flow/eco_margin.tcl flow/eco_groups.tcl FORCE
	$(write_stamp)

$(LAYOUT_RESULTS)/5_1_grt.odb: $(STAMP_DIR)/grt
	$(call run_stage,grt,do-5_1_grt)

$(STAMP_DIR)/route: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_SETTINGS) $(TOOLS_DIR)/post_route.tcl flow/eco_margin.tcl flow/eco_groups.tcl FORCE
	$(write_stamp)

$(LAYOUT_RESULTS)/5_route.odb: $(STAMP_DIR)/route
	$(call run_stage,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(STAMP_DIR)/final: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_SETTINGS) flow/final_report.tcl flow/flavours.tcl FORCE
	$(write_stamp)

# The final report and the GDS merge of the flow
$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_RESULTS)/6_final.gds &: \
    $(STAMP_DIR)/final
	$(call run_stage,final,do-finish do-gds)

.PHONY: cts grt route final final_def
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.gds
endif

# Final layout as DEF, for sign-off and the open tools
FINAL_DEF ?= $(LAYOUT_DIR)/final.def

$(FINAL_DEF): $(LAYOUT_RESULTS)/6_final.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYPNR) -exit $(TOOLS_DIR)/write_def.tcl > $(LAYOUT_DIR)/final_def.log 2>&1

final_def: $(FINAL_DEF)

# Libraries of a corner, as the flow lists them
corner_libs = $$($(LAYOUT_MAKE) -s --no-print-directory print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

# Hand-off views, one session a corner, so that no view takes another corner's delays
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS = slow fast

$(VIEWS_DIR)/srr_%.lib $(VIEWS_DIR)/srr_%.spef &: $(LAYOUT_RESULTS)/6_final.odb $(VIEWS_DIR)/srr_views.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs,$(if $(filter slow,$*),SLOW,FAST))" \
	  VIEW_DB=$< VIEW_SDC=$(VIEWS_DIR)/srr_views.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(LAYPNR) -threads $(THREADS) -exit flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
	grep -h "^views:" $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/srr.lef: $(LAYOUT_RESULTS)/6_final.odb flow/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_DB=$< VIEW_LEF=$@ $(LAYPNR) -exit flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)

# Clock insertion delay and skew of the last stage with a tree, one session a corner
CLOCK_STAGE ?= $(lastword $(wildcard $(addprefix $(LAYOUT_RESULTS)/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb)))

.PHONY: clock-report
clock-report:
	test -n "$(CLOCK_STAGE)" || (echo "clock-report: no stage with a clock tree yet"; exit 1)
	for corner in slow fast; do \
	  CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(CLOCK_STAGE) CLOCK_REPORT_SDC=$(SYNTH_SDC) \
	    CLOCK_REPORT_LIBS="$(call corner_libs,$$(echo $$corner | tr a-z A-Z))" \
	    CLOCK_REPORT_SPEF=$(if $(filter %6_final.odb,$(CLOCK_STAGE)),$(LAYOUT_RESULTS)/6_final.spef) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -threads $(THREADS) -exit flow/clock_report.tcl > $(LAYOUT_DIR)/clock_report_$$corner.log 2>&1 \
	    || (tail -20 $(LAYOUT_DIR)/clock_report_$$corner.log; exit 1); \
	  sed -n '/^clock report/,$$p' $(LAYOUT_DIR)/clock_report_$$corner.log; \
	done

# Equivalence of the last netlist of the flow with the RTL. eqcheck refuses paths through links
# and inputs in its own folder, so it runs in the real build folder with the inputs one below.
# EQUIV_NETLIST takes a netlist in place of the layout's, and EQUIV_GOLDEN a netlist in place of
# the RTL, which is then compared without the synthesis's hints.
EQCHECK ?= eqcheck
LAST_STAGE ?= $(lastword $(wildcard $(addprefix $(LAYOUT_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
EQUIV_STAGE ?= $(LAST_STAGE)
EQUIV_NETLIST ?=
EQUIV_GOLDEN ?=
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_WALL_S ?= 3600

.PHONY: equivalence
equivalence:
	test -n "$(EQUIV_NETLIST)$(EQUIV_STAGE)" || (echo "eqcheck: no layout stage yet"; exit 1)
	test -f $(SYNTH_DIR)/stages/hints.lec || (echo "eqcheck: no synthesis stages in $(SYNTH_DIR)"; exit 1)
	set -e; dir=$$(realpath -m $(EQUIV_DIR)); rm -rf $$dir; mkdir -p $$dir/inputs; \
	libs="$(call corner_libs,SLOW)"; \
	echo "eqcheck: $(notdir $(or $(EQUIV_NETLIST),$(EQUIV_STAGE))) against $(if $(EQUIV_GOLDEN),$(EQUIV_GOLDEN),the RTL) in $$dir"; \
	$(if $(EQUIV_NETLIST),cp $(EQUIV_NETLIST) $$dir/inputs/stage.v, \
	  LAYOUT_DB=$(abspath $(EQUIV_STAGE)) LAYOUT_NETLIST=$$dir/inputs/stage.v \
	  $(LAYPNR) -exit $(TOOLS_DIR)/write_netlist.tcl > $$dir/write_netlist.log 2>&1); \
	$(PYTHON) flow/remove_ports.py $$dir/inputs/stage.v $$dir/inputs/net.v --port scan_out; \
	$(GATESYN) ref --top srr $$(for lib in $$libs; do echo --lib $$lib; done) --remove-port scan_out \
	  --findings $$dir/findings.txt -o $$dir/inputs/ref.v $(RTL_FILES) > $$dir/ref.log 2>&1 \
	  || (tail -20 $$dir/ref.log; exit 1); \
	$(if $(EQUIV_GOLDEN),$(PYTHON) flow/remove_ports.py $(EQUIV_GOLDEN) $$dir/inputs/golden.v --port scan_out, \
	  cp -r $(SYNTH_DIR)/stages $$dir/inputs/stages); \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/$(if $(EQUIV_GOLDEN),golden.v,ref.v)', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'srr'"; \
	  echo "verilog_design2_top: 'srr'"; \
	  echo "liberty_files: [$$(echo $$libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_GOLDEN),,echo "hints: ['inputs/stages']";) \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml; \
	status=0; (cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1) || status=$$?; \
	tail -5 $$dir/run.log; echo "eqcheck: exit $$status"; exit $$status

# Shift through every scan chain of the last netlist of the flow, with cell models from the
# libraries and an own model of the clock gate, which the libraries leave without a function
POPPY ?= poppy
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim
SCAN_STAGE ?= $(LAST_STAGE)
SCAN_NETLIST ?= $(SCAN_SIM_DIR)/netlist.v
SCAN_CHAINS ?= $(LAYOUT_RESULTS)/scan_chains.txt
SRAM_MODELS = rtl/models/fakeram7_64x256.sv $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

$(SCAN_SIM_DIR)/cells.v:
	mkdir -p $(SCAN_SIM_DIR)
	$(GATESYN) models $$(for lib in $(call corner_libs,SLOW); do echo --lib $$lib; done) -o $@ \
	  > $(SCAN_SIM_DIR)/cells.log 2>&1

.PHONY: scan-sim
scan-sim: $(SCAN_SIM_DIR)/cells.v
	test -n "$(SCAN_STAGE)" || (echo "scan-sim: no layout stage yet"; exit 1)
	if [ "$(SCAN_NETLIST)" = "$(SCAN_SIM_DIR)/netlist.v" ]; then \
	  echo "scan-sim: netlist of $(notdir $(SCAN_STAGE))"; \
	  LAYOUT_DB=$(SCAN_STAGE) LAYOUT_NETLIST=$(SCAN_NETLIST) $(LAYPNR) -exit $(TOOLS_DIR)/write_netlist.tcl \
	    > $(SCAN_SIM_DIR)/netlist.log 2>&1; \
	fi
	$(PYTHON) tests/scan/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --out $(SCAN_SIM_DIR)/scan_chains.svh
	status=0; $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 2 +incdir+$(SCAN_SIM_DIR) \
	  $(SCAN_SIM_DIR)/cells.v tests/models/asap7_clock_gates.sv $(SRAM_MODELS) $(SCAN_NETLIST) \
	  tests/scan/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_SIM_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E "scan:|SCAN|rror" $(SCAN_SIM_DIR)/sim.log | tail -40; exit $$status


# Four-state simulation of the RTL, memories starting unknown, that plays a case with a core reset
# in mid-binning and fails on any unknown control output after reset or on a run without traffic.
# The kit's fakeram7_256x32.sv is an empty box and its .v models OR a write into the old word, which
# keeps an unknown word unknown, so the run takes copies of the .v models that write the word.
XCHECK_DIR = $(BUILD_DIR)/xcheck
XCHECK_SEED ?= 1
XCHECK_CASE ?= tests/cases/hand_basic.txt
XCHECK_MACROS = $(addprefix $(XCHECK_DIR)/,fakeram7_256x32.v fakeram_256x128.v)

$(XCHECK_MACROS): $(XCHECK_DIR)/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(XCHECK_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	grep -q '<= wd_in;' $@.new
	mv $@.new $@

.PHONY: xcheck
xcheck: $(RTL_FILES) $(XCHECK_MACROS)
	status=0; $(POPPY) sim --timescale 1ns/1ps --seed $(XCHECK_SEED) --threads 2 $(RTL_FILES) \
	  rtl/models/fakeram7_64x256.sv $(XCHECK_MACROS) tests/models/asap7_clock_gates.sv \
	  tb/srr_tb_pkg.sv tests/xcheck/xcheck_tb.sv --top xcheck_tb +seed=$(XCHECK_SEED) +case=$(XCHECK_CASE) \
	  > $(XCHECK_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E "xcheck:|XCHECK|rror" $(XCHECK_DIR)/sim.log | tail -40; exit $$status
