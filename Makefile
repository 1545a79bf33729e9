# Malaga-SRR

VARIANT ?= base
BUILD_DIR := build/$(VARIANT)
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/srr.toml

.PHONY: all ci lint model-test cases bench function early check-floorplan model signoff clean
all: place

include tools/tools.mk

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Irtl rtl/srr_pkg.sv \
	  $(filter-out rtl/srr_pkg.sv,$(wildcard rtl/*.sv)) --top-module srr

# Reference model and its generated cases
model-test:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench --out build/signoff/bench

# Testbench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Constraints and taps on the placed layout
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) --early $(PLACED_DEF) --out build/signoff/early

# Floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --scan $(PLACED_DEF)

# Everything that CI runs
ci: lint model-test bench early check-floorplan

# Full sign-off of the built layout
signoff:
	$(SIGNOFF) run $(CONFIG) -D variant=$(VARIANT) -j $(THREADS)

clean:
	rm -rf $(BUILD_DIR) build/signoff
