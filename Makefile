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
	cts grt route final eco gds early check-floorplan own-checks own-final ci signoff pictures clean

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
	$(ORFS) NUM_CORES=$(PLACE_CORES) 3_3_place_gp

# Placement, the tree, global routing and detailed routing each run at a
# thread count of their own, so that a rebuild repeats the run of record
# (run 19: 4 threads to the tree, 6 for global route, 12 for routing).
PLACE_CORES ?= 4
GRT_CORES ?= 6
ROUTE_CORES ?= 12

place:
	$(ORFS) NUM_CORES=$(PLACE_CORES) place

cts: place
	$(ORFS) NUM_CORES=$(PLACE_CORES) cts

grt: cts
	$(ORFS) NUM_CORES=$(GRT_CORES) grt

route: grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# Timing ECO on the routed chip, timed on sign-off's own extraction of the
# flow's final database. The extraction run's verdict also counts the
# pending rows, so the ECO goes on once the parasitics exist. The result is
# a flow variant of its own, whose final report and GDS the flow writes as
# usual. ECO_SOURCE=VARIANT takes another variant's final database as it
# stands, with the parasitics in ECO_SPEF_DIR, and builds nothing before
# it. The ECO runs at a thread count of its own, so that it repeats.
ECO_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/delgany/eco
ECO_LOGS := $(BUILD)/flow/logs/ihp-sg13g2/delgany/eco
PRE_ECO := $(BUILD)/signoff/pre_eco
ECO_SOURCE ?= base
ECO_SPEF_DIR ?= $(PRE_ECO)/parasitics
ECO_CORES ?= 4
ECO_INPUT := $(BUILD)/flow/results/ihp-sg13g2/delgany/$(ECO_SOURCE)

eco: $(if $(filter base,$(ECO_SOURCE)),final)
ifeq ($(ECO_SOURCE),base)
	signoff run $(CONFIG) -D stage=base --only parasitics --out $(PRE_ECO) || test -f $(PRE_ECO)/parasitics/slow_1p08V_125C.spef
endif
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_INPUT)/1_2_yosys.v $(ECO_INPUT)/1_synth.sdc $(ECO_RESULTS)/
	ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_RESULTS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_CONSTRAINTS=$(CURDIR)/constraints/flow.sdc \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -no_splash -threads $(ECO_CORES) -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The final GDS with the seal ring and density fill added, in a folder named
# after the stage, as sign-off reads it (signoff/delgany.toml). STAGE=base
# signs off the flow's own final database, without the ECO (runs 19 and 21,
# whose ECO could not route its repairs).
STAGE ?= eco
ifeq ($(STAGE),base)
FINAL := $(RESULTS)
FINAL_STEP := final
else
FINAL := $(ECO_RESULTS)
FINAL_STEP := eco
endif
GDS := $(BUILD)/gds/$(STAGE)/delgany.gds

gds: $(FINAL_STEP)
	mkdir -p $(dir $(GDS))
	$(PYTHON_EXE) scripts/finish_gds.py $(FINAL)/6_final.gds $(GDS)

# Checks on the detailed placement, as CI runs them. The copies of the
# single logic are spread apart for the last time after legalization.
PLACE_ODB := $(RESULTS)/3_place.odb

early: place
	signoff run $(CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	CHECK_ODB=$(PLACE_ODB) openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

own-checks: place
	CHECK_ODB=$(PLACE_ODB) tests/own_checks.sh

ci: mutants upsets place early check-floorplan own-checks

# Sign-off, then the project's own checks on the routed chip. Every step
# runs; the target fails if any of them failed.
SIM := $(BUILD)/sim
SIGNOFF_OUT := $(BUILD)/signoff/delgany

signoff: gds
	status=0; \
	signoff run $(CONFIG) -D stage=$(STAGE) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-final || status=1; \
	exit $$status

own-final:
	status=0; \
	FINAL_ODB=$(FINAL)/6_final.odb FINAL_DEF=$(FINAL)/6_final.def FLOW_GDS=$(FINAL)/6_final.gds FINAL_GDS=$(GDS) \
		SIGNOFF_OUT=$(SIGNOFF_OUT) tests/own_checks.sh final || status=1; \
	sim/netlist_sim.sh reset_outputs $(FINAL)/6_final.v $(SIM)/reset_outputs || status=1; \
	sim/netlist_sim.sh bist $(FINAL)/6_final.v $(SIM)/bist || status=1; \
	sim/netlist_sim.sh read_latency $(FINAL)/6_final.v $(SIM)/read_latency || status=1; \
	SCAN_ODB=$(FINAL)/6_final.odb SCAN_OUT=$(SIM)/scan openroad -no_init -no_splash -exit sim/scan_chains.tcl || status=1; \
	sim/netlist_sim.sh scan_shift $(FINAL)/6_final.v $(SIM)/scan +chains=$(SIM)/scan/scan_lengths.txt || status=1; \
	tests/sim_faults.sh $(RESULTS)/1_2_yosys.v $(FINAL)/6_final.odb $(FINAL)/6_final.v $(SIM) || status=1; \
	$(MAKE) --no-print-directory upsets || status=1; \
	exit $$status

# The pictures in doc/images, from a run's final database: the layout from
# its DEF (flow/layout_image.py) and the congestion map of the flow's final
# report, scaled down with ImageMagick
PICTURE_RUN ?= base

pictures:
	klayout -b -r flow/layout_image.py -rd def_file=$(BUILD)/flow/results/ihp-sg13g2/delgany/$(PICTURE_RUN)/6_final.def -rd png=doc/images/routed.png
	convert $(BUILD)/flow/reports/ihp-sg13g2/delgany/$(PICTURE_RUN)/final_congestion.webp.png -resize 550x550 -colors 64 doc/images/congestion.png

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/own_checks
