# Malaga-SRR

VARIANT ?= base
BUILD_DIR := build/$(VARIANT)
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/srr.toml

.PHONY: all ci lint model-test cases bench mutants mutant-proof function early check-floorplan check-route model signoff picture clean views
all: place

include tools/tools.mk

# RTL lint, with models of the kit's macros and clock gate
LINT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v rtl/models/fakeram7_64x256.sv \
  tests/models/asap7_clock_gates.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-MULTITOP -Irtl tests/lint.vlt rtl/srr_pkg.sv \
	  $(filter-out rtl/srr_pkg.sv,$(wildcard rtl/*.sv)) --top-module srr \
	  $(LINT_MODELS:%=-v %)

# Reference model and its generated cases
model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	model/murphi/run.sh build/murphi

# Proof that mutant 17 of the sign-off cannot reach the ports, in make signoff and outside CI
.PHONY: mutant-proof-link
mutant-proof-link:
	THREADS=$(THREADS) tests/formal/link_end/run.sh build/formal/link_end

# Testbench on the RTL, with its coverage
bench:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/bench

# Mutants against the testbench
mutants:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only mutants -j $(THREADS) --out build/signoff/mutants

# Proof that the surviving state-store mutant is equivalent at the ports, with a visible
# mutant that must fail
mutant-proof:
	tests/formal/run.sh build/formal

# Testbench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --early $(PLACED_DEF) --out build/signoff/early

# Floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --scan $(PLACED_DEF)

# Router violations and slack on the finished layout
check-route: $(LAYOUT_RESULTS)/6_final.gds
	$(PYTHON) flow/check_route.py $(LAYOUT_DIR)/logs/asap7/srr/base

# Hand-off views: GDS, abstract, netlist, constraints, and Liberty and SPEF for each corner
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,srr.gds srr.lef srr.v srr_func.sdc srr_shift.sdc srr_views.sdc \
  $(foreach corner,$(VIEW_CORNERS),srr_$(corner).lib srr_$(corner).spef))

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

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

# Everything that CI runs, the layout through detailed routing and the final report
ci: lint model-test bench mutants mutant-proof xcheck early check-floorplan check-route scan-sim equivalence

# Build the layout to GDS, run the whole sign-off on it and then the project's own checks. Sign-off
# at this size needs about 36 GB with four jobs.
# SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from the run.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff: $(LAYOUT_RESULTS)/6_final.gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory check-floorplan check-route xcheck scan-sim clock-report equivalence mutant-proof mutant-proof-link || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR) build/signoff
