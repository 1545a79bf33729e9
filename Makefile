# Malaga-SRR

VARIANT ?= base
BUILD_DIR := build/$(VARIANT)
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
# The open flow's home, which the machine's environment normally gives
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CONFIG := signoff/srr.toml

.PHONY: all ci lint model-test cases bench mutants mutant-proof function early check-floorplan check-route model signoff picture clean views
all: place

# ECO revision: the base RTL with each ECO's patch, built on the routed base in ECO_BASE. The
# RTL files are those of the base and those that the patches add.
ECO_BASE ?= build/base
ECO_PATCHES = eco/cross_pass.patch eco/bank_priority.patch
patched_rtl = $(1)/srr_pkg.sv $(addprefix $(1)/,$(filter-out srr_pkg.sv,$(sort $(notdir $(wildcard rtl/*.sv)) \
  $(shell sed -n 's|^+++ b/rtl/||p' $(2)))))

ifeq ($(VARIANT),eco)
RTL_FILES = $(call patched_rtl,$(BUILD_DIR)/rtl,$(ECO_PATCHES))
ECO_CROSS_PASS_RTL = $(call patched_rtl,$(BUILD_DIR)/cross_pass/rtl,eco/cross_pass.patch)
SIGNOFF_OUT = build/signoff/eco
else
SIGNOFF_OUT = build/signoff
endif

include tools/tools.mk

ifeq ($(VARIANT),eco)
# Copy the RTL and apply the patches in order
$(BUILD_DIR)/cross_pass/rtl/.patched: $(wildcard rtl/*.sv) eco/cross_pass.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	cd $(BUILD_DIR)/cross_pass && patch -s -p1 < $(CURDIR)/eco/cross_pass.patch
	touch $@

$(BUILD_DIR)/rtl/.patched: $(BUILD_DIR)/cross_pass/rtl/.patched eco/bank_priority.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BUILD_DIR)/cross_pass/rtl/*.sv $(@D)/
	cd $(BUILD_DIR) && patch -s -p1 < $(CURDIR)/eco/bank_priority.patch
	touch $@

$(ECO_CROSS_PASS_RTL): $(BUILD_DIR)/cross_pass/rtl/.patched ;
$(RTL_FILES): $(BUILD_DIR)/rtl/.patched ;

# Bench of the ECO revision, with the ECO cases in its runs, and its design description for sign-off
$(BUILD_DIR)/tb/srr_tb.sv: tb/srr_tb.sv eco/bench.patch
	mkdir -p $(@D)
	cp $< $@
	patch -s $@ < eco/bench.patch

$(BUILD_DIR)/design.json: design.json $(BUILD_DIR)/rtl/.patched $(BUILD_DIR)/tb/srr_tb.sv
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); design["files"] = sys.argv[3:]; \
	  design["bench"]["files"] = [sys.argv[2] if name == "tb/srr_tb.sv" else name for name in design["bench"]["files"]]; \
	  design["bench"]["data"].append("tests/eco/cases"); json.dump(design, open(sys.argv[1], "w"), indent=1)' \
	  $@ $(BUILD_DIR)/tb/srr_tb.sv $(RTL_FILES)

BENCH_INPUTS = $(BUILD_DIR)/design.json $(BUILD_DIR)/tb/srr_tb.sv

# Copies of the ECO RTL at the other prefetch depths that the requirements accept, each with a
# design description whose bench plays one_bank.txt alone
BENCH_DEPTHS ?= 1 2 3 4 5 7
BENCH_DEPTH_RUNS = $(BENCH_DEPTHS:%=bench-depth%)

$(BUILD_DIR)/depth%/design.json: $(BUILD_DIR)/design.json $(BUILD_DIR)/rtl/.patched
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(BUILD_DIR)/rtl/*.sv $(@D)/rtl/
	grep -q '^  parameter int PREFETCH_DEPTH = 6;$$' $(@D)/rtl/srr_pkg.sv \
	  || (echo "$(@D)/rtl/srr_pkg.sv: no PREFETCH_DEPTH of 6 to change"; exit 1)
	sed -i 's/^  parameter int PREFETCH_DEPTH = 6;$$/  parameter int PREFETCH_DEPTH = $*;/' $(@D)/rtl/srr_pkg.sv
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[2])); \
	  design["files"] = [name.replace(sys.argv[3], sys.argv[4], 1) for name in design["files"]]; \
	  design["bench"]["plusargs"] = ["+test=one_bank"]; json.dump(design, open(sys.argv[1], "w"), indent=1)' \
	  $@ $< $(BUILD_DIR)/rtl/ $(@D)/rtl/

# Bench of one_bank.txt at each depth, and all of them in turn
.PHONY: bench-depths $(BENCH_DEPTH_RUNS)
$(BENCH_DEPTH_RUNS): bench-depth%: $(BUILD_DIR)/depth%/design.json
	$(SIGNOFF) run $(CONFIG) -D variant=depth -D depth=$* --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/depth$*

bench-depths:
	status=0; for run in $(BENCH_DEPTH_RUNS); do \
	  $(MAKE) --no-print-directory VARIANT=eco $$run || status=1; \
	done; exit $$status

# Lay out the base first when the ECO revision starts from a build without it
ifeq ($(ECO_BASE),build/base)
$(addprefix build/base/layout/results/asap7/srr/base/,1_2_yosys.v 6_final.odb 6_final.def 6_final.sdc 5_route.sdc scan_chains.txt) &:
	$(MAKE) --no-print-directory VARIANT=base THREADS=$(THREADS) build/base/layout/results/asap7/srr/base/6_final.gds
endif

# Change count of each stage against the base, which fails above 1% of the base's instances
$(BUILD_DIR)/%/layout/count.log: $(BUILD_DIR)/%/layout/eco.def $(ECO_BASE)/layout/results/asap7/srr/base/6_final.def eco/count_changes.py
	$(PYTHON) eco/count_changes.py $(ECO_BASE)/layout/results/asap7/srr/base/6_final.def $< > $@ || (cat $@; exit 1)
	cat $@

# The whole ECO revision: both stages with their counts and timing, the final report and GDS
.PHONY: eco
eco: $(SYNTH_NETLIST) $(BUILD_DIR)/base_report.log $(addsuffix /count.log,$(ECO_STAGE_DIRS)) \
    $(addsuffix /report.log,$(ECO_STAGE_DIRS)) $(LAYOUT_RESULTS)/6_final.gds $(FINAL_DEF)
else
.PHONY: eco
eco:
	$(MAKE) --no-print-directory VARIANT=eco eco
endif

# RTL lint, with models of the kit's macros and clock gate
LINT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v rtl/models/fakeram7_64x256.sv \
  tests/models/asap7_clock_gates.sv

LINT_RULES = tests/lint.vlt $(if $(filter eco,$(VARIANT)),tests/eco/lint.vlt)

lint: $(RTL_FILES)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-MULTITOP -I$(dir $(firstword $(RTL_FILES))) \
	  $(LINT_RULES) $(RTL_FILES) --top-module srr \
	  $(LINT_MODELS:%=-v %)

# Reference model and its generated cases, and for the ECO revision its own cases
model-test:
	$(PYTHON) $(if $(filter eco,$(VARIANT)),tests/eco/test_cases.py,tests/test_model.py)

cases:
	$(PYTHON) model/$(if $(filter eco,$(VARIANT)),gen_eco_cases.py,gen_cases.py)

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	model/murphi/run.sh build/murphi

# The mutant proofs read the RTL at ../../rtl from their folder, so the ECO revision's proofs run
# in a copy of tests/ beside a copy of its patched RTL. The scripts that read the whole block also
# read the modules that the patches add.
ifeq ($(VARIANT),eco)
PROOF_TREE = $(BUILD_DIR)/proof
ECO_ADDED_RTL = $(filter-out $(notdir $(wildcard rtl/*.sv)),$(sort $(shell sed -n 's|^+++ b/rtl/||p' $(ECO_PATCHES))))
PROOF_DIR = $(PROOF_TREE)/tests/formal

$(PROOF_TREE)/.copied: $(BUILD_DIR)/rtl/.patched $(shell find tests/formal tests/models rtl/models -type f)
	rm -rf $(PROOF_TREE)
	mkdir -p $(PROOF_TREE)/tests $(PROOF_TREE)/rtl
	cp -r tests/formal tests/models $(PROOF_TREE)/tests/
	cp $(BUILD_DIR)/rtl/*.sv $(PROOF_TREE)/rtl/
	cp -r rtl/models $(PROOF_TREE)/rtl/
	for script in $(PROOF_DIR)/lookup_loads.ys $(PROOF_DIR)/link_end/fanout.ys; do \
	  sed -i 's#\(\(\.\./\)*rtl/\)srr\.sv#&'"$$(for file in $(ECO_ADDED_RTL); do printf ' \\1%s' $$file; done)"'#' $$script; \
	done
	touch $@
else
PROOF_DIR = tests/formal
endif

# Proof that mutant 18 of the sign-off cannot reach the ports, in make signoff and outside CI
.PHONY: mutant-proof-link
mutant-proof-link: $(if $(PROOF_TREE),$(PROOF_TREE)/.copied)
	THREADS=$(THREADS) $(PROOF_DIR)/link_end/run.sh $(BUILD_DIR:build/base=build)/formal/link_end

# Testbench on the RTL, with its coverage
bench: $(BENCH_INPUTS)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/bench

# Mutants against the testbench
mutants: $(BENCH_INPUTS)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants

# Proof that the surviving state-store mutant is equivalent at the ports, with a visible
# mutant that must fail
mutant-proof: $(if $(PROOF_TREE),$(PROOF_TREE)/.copied)
	$(PROOF_DIR)/run.sh $(BUILD_DIR:build/base=build)/formal

# Testbench, coverage and mutants
function: $(BENCH_INPUTS)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --early $(PLACED_DEF) --out build/signoff/early

# Floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --scan --netlist $(SYNTH_NETLIST) $(PLACED_DEF)

# Router violations and slack on the finished layout
check-route: $(LAYOUT_RESULTS)/6_final.gds
	$(PYTHON) flow/check_route.py $(LAYOUT_DIR)/logs/asap7/srr/base \
	  $(if $(filter eco,$(VARIANT)),$(addprefix --route-log ,$(addsuffix /eco.log,$(ECO_STAGE_DIRS))))

# Hand-off views: GDS, abstract, netlist, constraints, and Liberty and SPEF for each corner, of the
# base revision and then of the ECO revision
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,srr.gds srr.lef srr.v srr_func.sdc srr_shift.sdc srr_views.sdc \
  $(foreach corner,$(VIEW_CORNERS),srr_$(corner).lib srr_$(corner).spef))

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)
	$(if $(filter eco,$(VARIANT)),,$(MAKE) --no-print-directory VARIANT=eco views)

$(VIEWS_DIR)/srr.gds: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/srr.v: $(LAYOUT_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/srr_func.sdc $(VIEWS_DIR)/srr_shift.sdc: $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Write the timing views without the driving cell of the inputs, which the model would otherwise
# add to every arc from the clock port
$(VIEWS_DIR)/srr_views.sdc: constraints/srr_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Layout picture of the finished block for the README, drawn at 0.25 um a pixel so that the cells
# show, and scaled down with ImageMagick
picture: $(FINAL_DEF)
	PICTURE_RESOLUTION=0.25 PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/layout.png -resize 560x doc/layout.png

# Everything that CI runs, the layout through detailed routing and the final report, and the bench
# and the mutants of the ECO revision on its RTL, with the proof of its state-store mutant
ci: lint model-test bench bench-eco mutants mutant-proof xcheck early check-floorplan check-route scan-sim equivalence

.PHONY: bench-eco
bench-eco:
	status=0; for target in lint model-test bench bench-depths mutants mutant-proof; do \
	  $(MAKE) --no-print-directory VARIANT=eco $$target || status=1; \
	done; exit $$status

# Build the layout to GDS, run the whole sign-off on it and then the project's own checks. Sign-off
# at this size needs about 36 GB with four jobs.
# SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from the run.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

SIGNOFF_INPUTS = $(LAYOUT_RESULTS)/6_final.gds $(if $(filter eco,$(VARIANT)),eco $(BENCH_INPUTS))
SIGNOFF_CHECKS = $(if $(filter eco,$(VARIANT)),check-route xcheck scan-sim clock-report equivalence-cross-pass equivalence-eco \
  mutant-proof mutant-proof-link bench-depths,\
  check-floorplan check-route xcheck scan-sim clock-report equivalence mutant-proof mutant-proof-link)

signoff: $(SIGNOFF_INPUTS)
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR) build/signoff
