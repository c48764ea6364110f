# Delgany-MC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

NUM_CORES ?= 8
QUEUE_DEPTH ?= 8
CONFIG := signoff/delgany.toml
BUILD := build

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/flow \
	NUM_CORES=$(NUM_CORES) QUEUE_DEPTH=$(QUEUE_DEPTH)

RESULTS := $(BUILD)/flow/results/ihp-sg13g2/delgany/base

.PHONY: all bench mutants model model-faults synth floorplan place early \
	check-floorplan own-checks ci signoff clean

all: place

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

model:
	$(MAKE) -C models model BUILD=$(abspath $(BUILD))/model

model-faults:
	$(MAKE) -C models model-faults BUILD=$(abspath $(BUILD))/model

# Flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

check-floorplan: place
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

own-checks: place
	tests/own_checks.sh

ci: mutants place early check-floorplan own-checks

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/delgany

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
