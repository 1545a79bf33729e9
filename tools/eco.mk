# ECO stages, included by tools.mk for the ECO revision
#
# The first ECO starts from the routed base in ECO_BASE and the second from the first. Each stage
# keeps its database, DEF, scan chains, log, timing report and change count under its own folder.

ECO_BASE_RESULTS = $(ECO_BASE)/layout/results/asap7/srr/base
ECO_CROSS_PASS = $(BUILD_DIR)/cross_pass
ECO_BANK_PRIORITY = $(BUILD_DIR)/bank_priority
ECO_STAGE_DIRS = $(ECO_CROSS_PASS)/layout $(ECO_BANK_PRIORITY)/layout

# A value that the flow settings give
flow_variable = $$($(LAYOUT_MAKE) -s --no-print-directory print-$(1) | sed 's/^[A-Z_]*: //')

# A laypnr session of a stage, with both corners, the base's final constraints, the flow's fill
# cells and the margins of the flow's repair of the routed layout
ECO_RUN = SLOW_LIB_FILES="$(call corner_libs,SLOW)" FAST_LIB_FILES="$(call corner_libs,FAST)" \
  FILL_CELLS="$(call flow_variable,FILL_CELLS)" DONT_USE_CELLS="$(call flow_variable,DONT_USE_CELLS)" \
  ROUTED_SETUP_MARGIN=$(call flow_variable,ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(call flow_variable,ROUTED_HOLD_MARGIN) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_SDC=$(ECO_BASE_RESULTS)/6_final.sdc \
  ECO_REPAIR_TCL=$(TOOLS_DIR)/eco_repair.tcl $(LAYPNR) -threads $(THREADS) -exit

# Reference synthesis after the first ECO; after the second it is the revision's own, SYNTH_NETLIST
$(ECO_CROSS_PASS)/synth/srr.v: $(ECO_CROSS_PASS_RTL) $(SYNTH_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl $(@D) $(SYNTH_SDC) $(ECO_CROSS_PASS_RTL) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area)" $(@D)/synth.log

# Patch modules, each synthesized alone against its own constraints
$(ECO_CROSS_PASS)/patch/cross_pass_patch.v: $(ECO_CROSS_PASS_RTL) eco/cross_pass_patch.sv eco/cross_pass_patch.sdc \
    $(TOOLS_DIR)/synth_patch.tcl
	mkdir -p $(@D)
	$(GATESYN) $(TOOLS_DIR)/synth_patch.tcl $(@D) cross_pass_patch eco/cross_pass_patch.sdc \
	  $(ECO_CROSS_PASS)/rtl/srr_pkg.sv $(ECO_CROSS_PASS)/rtl/version_window.sv eco/cross_pass_patch.sv \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|worst slack)" $(@D)/synth.log

$(ECO_BANK_PRIORITY)/patch/urgent_arbiter.v: $(RTL_FILES) eco/urgent_arbiter.sdc $(TOOLS_DIR)/synth_patch.tcl
	mkdir -p $(@D)
	$(GATESYN) $(TOOLS_DIR)/synth_patch.tcl $(@D) urgent_arbiter eco/urgent_arbiter.sdc \
	  $(BUILD_DIR)/rtl/srr_pkg.sv $(BUILD_DIR)/rtl/urgent_arbiter.sv > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|worst slack)" $(@D)/synth.log

# Netlists of the base and of the first stage, for the ECO scripts' netlist tools
$(ECO_CROSS_PASS)/layout/base.v: $(ECO_BASE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYPNR) -exit $(TOOLS_DIR)/write_netlist.tcl > $(@D)/base_netlist.log 2>&1

$(ECO_CROSS_PASS)/layout/eco.v: $(ECO_CROSS_PASS)/layout/eco.odb
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYPNR) -exit $(TOOLS_DIR)/write_netlist.tcl > $(@D)/netlist.log 2>&1

# First ECO: the span register named as the reference names it, and the patch
$(ECO_CROSS_PASS)/layout/registers.tcl: $(ECO_CROSS_PASS)/synth/srr.v $(ECO_CROSS_PASS)/layout/base.v eco/cones.py eco/gates.py
	$(PYTHON) eco/cones.py --reference $< --layout $(ECO_CROSS_PASS)/layout/base.v --libs $(call corner_libs,SLOW) \
	  --ends 'u_dictionary.live_span_q[*]:D' --registers-only --out $@

$(ECO_CROSS_PASS)/layout/patch.tcl: $(ECO_CROSS_PASS)/patch/cross_pass_patch.v eco/cones.py eco/gates.py
	mkdir -p $(@D)
	$(PYTHON) eco/cones.py --reference $< --libs $(call corner_libs,SLOW) --ends 'span_d[*]' candidate_valid_d --out $@

$(ECO_CROSS_PASS)/layout/eco.odb $(ECO_CROSS_PASS)/layout/eco.def $(ECO_CROSS_PASS)/layout/scan_chains.txt &: \
    $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_CROSS_PASS)/layout/registers.tcl \
    $(ECO_CROSS_PASS)/layout/patch.tcl eco/cross_pass.tcl eco/edit.tcl $(TOOLS_DIR)/eco_repair.tcl
	ECO_DB_IN=$(ECO_BASE_RESULTS)/6_final.odb ECO_CHAINS_IN=$(ECO_BASE_RESULTS)/scan_chains.txt \
	  ECO_REGISTERS=$(ECO_CROSS_PASS)/layout/registers.tcl ECO_PATCH=$(ECO_CROSS_PASS)/layout/patch.tcl \
	  ECO_DB_OUT=$(ECO_CROSS_PASS)/layout/eco.odb ECO_DEF_OUT=$(ECO_CROSS_PASS)/layout/eco.def \
	  ECO_CHAINS_OUT=$(ECO_CROSS_PASS)/layout/scan_chains.txt \
	  $(ECO_RUN) eco/cross_pass.tcl > $(ECO_CROSS_PASS)/layout/eco.log 2>&1 || (tail -30 $(ECO_CROSS_PASS)/layout/eco.log; exit 1)
	grep -h -E "^eco: (placed|[0-9]+ (cells|nets))|^eco repair|RCX-0911|Number of violations =" $(ECO_CROSS_PASS)/layout/eco.log | tail -8

# Second ECO: the base arbitration found by function in the first stage's netlist, and the patch
$(ECO_BANK_PRIORITY)/layout/nets.tcl: $(ECO_CROSS_PASS)/layout/eco.v $(ECO_BASE_RESULTS)/1_2_yosys.v eco/match_nets.py eco/gates.py
	mkdir -p $(@D)
	$(PYTHON) eco/match_nets.py --netlist $< --synth $(ECO_BASE_RESULTS)/1_2_yosys.v --libs $(call corner_libs,SLOW) --out $@ > $(@D)/match_nets.log 2>&1 \
	  || (tail -5 $(@D)/match_nets.log; exit 1)
	tail -1 $(@D)/match_nets.log

$(ECO_BANK_PRIORITY)/layout/patch.tcl: $(ECO_BANK_PRIORITY)/patch/urgent_arbiter.v eco/cones.py eco/gates.py
	mkdir -p $(@D)
	$(PYTHON) eco/cones.py --reference $< --libs $(call corner_libs,SLOW) --ends 'first[*]:D' 'grant[*]' --out $@

$(ECO_BANK_PRIORITY)/layout/eco.odb $(ECO_BANK_PRIORITY)/layout/eco.def $(ECO_BANK_PRIORITY)/layout/scan_chains.txt &: \
    $(ECO_CROSS_PASS)/layout/eco.odb $(ECO_CROSS_PASS)/layout/scan_chains.txt $(ECO_BANK_PRIORITY)/layout/nets.tcl \
    $(ECO_BANK_PRIORITY)/layout/patch.tcl eco/bank_priority.tcl eco/edit.tcl $(TOOLS_DIR)/eco_repair.tcl
	ECO_DB_IN=$(ECO_CROSS_PASS)/layout/eco.odb ECO_CHAINS_IN=$(ECO_CROSS_PASS)/layout/scan_chains.txt \
	  ECO_NETS=$(ECO_BANK_PRIORITY)/layout/nets.tcl ECO_PATCH=$(ECO_BANK_PRIORITY)/layout/patch.tcl \
	  ECO_DB_OUT=$(ECO_BANK_PRIORITY)/layout/eco.odb ECO_DEF_OUT=$(ECO_BANK_PRIORITY)/layout/eco.def \
	  ECO_CHAINS_OUT=$(ECO_BANK_PRIORITY)/layout/scan_chains.txt \
	  $(ECO_RUN) eco/bank_priority.tcl > $(ECO_BANK_PRIORITY)/layout/eco.log 2>&1 || (tail -30 $(ECO_BANK_PRIORITY)/layout/eco.log; exit 1)
	grep -h -E "^eco: (placed|[0-9]+ (cells|nets))|^eco repair|RCX-0911|Number of violations =" $(ECO_BANK_PRIORITY)/layout/eco.log | tail -8

# Timing of the base and of each stage, with the paths that each ECO adds
ECO_PATHS = \
  candidate_live {u_dictionary.s4_* u_dictionary.live_span_q* u_capture.pass_base_version* u_dictionary.recent_*} \
    u_dictionary.s5_candidate_valid_q* \
  span {u_dictionary.next_q* u_capture.pass_base_version*} u_dictionary.live_span_q* \
  empty_to_grant u_block_store.prefetch_busy* \
    {u_block_store.granted* g_engine*.u_out.reserve_slot* g_engine*.u_out.held* u_block_store.g_bank*.u_urgent.first* u_block_store.g_bank*.u_arbiter.first*} \
  busy {g_engine*.u_out.filled* g_engine*.u_out.read_slot* g_engine*.u_out.step* u_block_store.granted*} u_block_store.prefetch_busy*

# Registers that the ECOs add, whose clock leaves the report names
ECO_NEW_REGISTERS = u_dictionary.live_span_q* u_block_store.g_bank*.u_urgent.first* u_block_store.prefetch_busy*

$(BUILD_DIR)/base_report.log: $(ECO_BASE_RESULTS)/6_final.odb eco/report.tcl flow/eco_groups.tcl
	mkdir -p $(@D)
	$(call eco_report,$<,$(BUILD_DIR)/base.spef,$@)

$(addsuffix /report.log,$(ECO_STAGE_DIRS)): %/report.log: %/eco.odb eco/report.tcl flow/eco_groups.tcl
	$(call eco_report,$<,$*/eco.spef,$@)

define eco_report
	SLOW_LIB_FILES="$(call corner_libs,SLOW)" FAST_LIB_FILES="$(call corner_libs,FAST)" ECO_DB=$(1) \
	  ECO_SDC=$(ECO_BASE_RESULTS)/6_final.sdc ECO_SPEF=$(2) ECO_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  FUNC_SDC_FILE=$(SYNTH_SDC) ECO_PATHS='$(ECO_PATHS)' ECO_NEW_REGISTERS='$(ECO_NEW_REGISTERS)' \
	  $(LAYPNR) -threads $(THREADS) -exit eco/report.tcl > $(3) 2>&1 || (tail -20 $(3); exit 1)
	grep -E "^eco (report|groups):" $(3)
endef

# The last stage goes through the flow's final report and GDS merge
$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/scan_chains.txt &: \
    $(ECO_BANK_PRIORITY)/layout/eco.odb $(ECO_BANK_PRIORITY)/layout/scan_chains.txt $(ECO_BASE_RESULTS)/5_route.sdc
	mkdir -p $(LAYOUT_RESULTS)
	cp $(ECO_BANK_PRIORITY)/layout/eco.odb $(LAYOUT_RESULTS)/5_route.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(LAYOUT_RESULTS)/5_route.sdc
	cp $(ECO_BANK_PRIORITY)/layout/scan_chains.txt $(LAYOUT_RESULTS)/scan_chains.txt

$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_RESULTS)/6_final.gds &: \
    $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc flow/final_report.tcl flow/flavours.tcl
	$(call run_stage,final,do-finish do-gds)

.PHONY: final
final: $(LAYOUT_RESULTS)/6_final.gds

# Equivalence of the first stage with the RTL after the first ECO
.PHONY: equivalence-cross-pass
equivalence-cross-pass: $(ECO_CROSS_PASS)/layout/eco.odb $(ECO_CROSS_PASS)/synth/srr.v
	$(MAKE) --no-print-directory equivalence BUILD_DIR=$(ECO_CROSS_PASS) SYNTH_DIR=$(ECO_CROSS_PASS)/synth \
	  EQUIV_STAGE=$(ECO_CROSS_PASS)/layout/eco.odb RTL_FILES="$(ECO_CROSS_PASS_RTL)"

# Equivalence of the last stage with the revision's RTL, in two proofs: the revision's synthesized
# netlist against its RTL, with the synthesis's hints, and the routed netlist against that
# netlist. The routed netlist comes from the base's synthesis with both patches copied in, so its
# net names are not those of the revision's synthesis, and eqcheck's direct search of it against
# the RTL ended after 15 minutes with no answer (exit 2, run r21).
.PHONY: equivalence-eco
equivalence-eco: $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(SYNTH_NETLIST) EQUIV_DIR=$(BUILD_DIR)/equiv_synth
	$(MAKE) --no-print-directory equivalence EQUIV_GOLDEN=$(SYNTH_NETLIST)
