# Delgany-MC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

NUM_CORES ?= 8
CONFIG := signoff/delgany.toml
BUILD := build

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/flow \
	NUM_CORES=$(NUM_CORES)

RESULTS := $(BUILD)/flow/results/ihp-sg13g2/delgany/base

.PHONY: all bench mutants upsets model model-faults synth floorplan place-gp place \
	cts grt route final gds early check-floorplan own-checks ci signoff clean

all: gds

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

upsets:
	UPSET_BUILD=$(BUILD)/upsets tb/run_upsets.sh

model:
	$(MAKE) -C models model BUILD=$(abspath $(BUILD))/model

model-faults:
	$(MAKE) -C models model-faults BUILD=$(abspath $(BUILD))/model

# Flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place-gp:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The flow's GDS with the seal ring and density fill added
GDS := $(BUILD)/gds/delgany.gds

gds: final
	mkdir -p $(BUILD)/gds
	$(PYTHON_EXE) scripts/finish_gds.py $(RESULTS)/6_final.gds $(GDS)

# Checks on the global placement, as CI runs them
GP_ODB := $(RESULTS)/3_3_place_gp.odb

early: place-gp
	signoff run $(CONFIG) --early $(GP_ODB) --out $(BUILD)/signoff/early

check-floorplan: place-gp
	CHECK_ODB=$(GP_ODB) openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

own-checks: place-gp
	CHECK_ODB=$(GP_ODB) tests/own_checks.sh

ci: mutants place-gp early check-floorplan own-checks

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/delgany

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/own_checks
