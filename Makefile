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
	cts grt route final eco gds early check-floorplan own-checks own-final own-layout own-sims ci signoff pictures clean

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

# Global routing repairs on its own parasitics with the slow corner alone
# (flow/config.mk, SKIP_INCREMENTAL_REPAIR), and then hold at fast in a
# session with both corners (flow/global_route_hold.tcl), which rewrites
# 5_1_grt.odb.
GRT_CORNERS ?= slow

grt: cts
	$(ORFS) NUM_CORES=$(GRT_CORES) CORNERS="$(GRT_CORNERS)" grt
	$(ORFS) NUM_CORES=$(GRT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/global_route_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold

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
ECO_TARGETS := $(ECO_RESULTS)/targets
ECO_INPUT := $(BUILD)/flow/results/ihp-sg13g2/delgany/$(ECO_SOURCE)

eco: $(if $(filter base,$(ECO_SOURCE)),final)
ifeq ($(ECO_SOURCE),base)
	signoff run $(CONFIG) -D stage=base --only parasitics --out $(PRE_ECO) || test -f $(PRE_ECO)/parasitics/slow_1p08V_125C.spef
endif
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -rf $(ECO_RESULTS)/eco_unchanged $(ECO_TARGETS)
	mkdir -p $(ECO_TARGETS)
	cp $(ECO_INPUT)/1_2_yosys.v $(ECO_INPUT)/1_synth.sdc $(ECO_RESULTS)/
	# What misses on sign-off's extraction, one session for each of
	# sign-off's modes and corners (flow/eco_targets.tcl), ECO_CORES at a time
	for mode in func bist shift; do for corner in $(VIEW_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(ECO_CORES) -n 2 sh -c 'ECO_MODE=$$0 ECO_CORNER=$$1 ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		ECO_TARGETS=$(ECO_TARGETS)/$${0}_$$1.tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -no_init -no_splash -threads 1 -exit flow/eco_targets.tcl > $(ECO_LOGS)/targets_$${0}_$$1.log 2>&1 \
		|| { tail -5 $(ECO_LOGS)/targets_$${0}_$$1.log; exit 255; }'
	grep -h "FLW-0903" $(ECO_LOGS)/targets_*.log
	ECO_ODB=$(ECO_INPUT)/6_final.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_RESULTS) ECO_TARGETS_DIR=$(ECO_TARGETS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_CONSTRAINTS=$(CURDIR)/constraints/flow.sdc \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	openroad -no_init -no_splash -threads $(ECO_CORES) -exit flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log
	# With nothing to repair (flow/eco.tcl writes eco_unchanged) the ECO's
	# database is the routed one, and so are its final files.
	if [ -f $(ECO_RESULTS)/eco_unchanged ]; then \
		cp $(ECO_INPUT)/6_final.* $(ECO_RESULTS)/; \
	else \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	fi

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

# Hand-off views in build/views, from the routed database and GDS that
# sign-off judges for STAGE (signoff/delgany.toml) and from the extraction of
# sign-off's own run on it. A missing database or GDS is built by the gds
# target, and missing parasitics by sign-off's parasitics group. Every
# openroad session holds one corner and runs on one thread, VIEW_JOBS at a
# time. From run 22's database, GDS and extraction the views took 62 to 71 s.
VIEWS ?= $(BUILD)/views
VIEW_LOGS ?= $(VIEWS)_logs
VIEW_ODB ?= $(BUILD)/flow/results/ihp-sg13g2/delgany/$(STAGE)/6_final.odb
VIEW_GDS ?= $(GDS)
VIEW_EXTRACTION ?= $(BUILD)/signoff/$(STAGE)_timing
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func bist shift
VIEW_JOBS ?= 3
VIEW_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEW_SCRIPTS := scripts/view_inputs.tcl
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) constraints/common.tcl constraints/functional.tcl
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_EXTRACTION)/parasitics/$(corner).spef)

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/delgany_$(corner).spef) \
	$(VIEWS)/gds/delgany.gds $(VIEWS)/pads/pads.csv $(VIEWS)/pads/pads.rst \
	$(VIEWS)/verilog/delgany.v $(VIEWS)/verilog/delgany_layout.v $(VIEWS)/lef/delgany.lef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/delgany_$(mode).sdc) \
	$(addprefix $(VIEWS)/,$(VIEW_CONSTRAINTS)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/delgany_$(corner).lib)

.PHONY: views view-files

views:
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) view-files; \
	scripts/check_views.sh $(VIEW_FILES); \
	echo "views: STAGE=$(STAGE) in $$(( $$(date +%s) - start )) s"

view-files: $(VIEW_FILES)

$(VIEW_ODB) $(VIEW_GDS) &:
	$(MAKE) --no-print-directory gds STAGE=$(STAGE)
	test -s $(VIEW_ODB) && test -s $(VIEW_GDS)

$(VIEW_SPEFS) &: $(VIEW_ODB)
	signoff run $(CONFIG) -D stage=$(STAGE) --only parasitics --out $(VIEW_EXTRACTION) || true
	scripts/check_views.sh $(VIEW_SPEFS)

$(VIEWS)/spef/delgany_%.spef: $(VIEW_EXTRACTION)/parasitics/%.spef
	mkdir -p $(@D)
	cp $< $@
	scripts/check_views.sh $@ || { rm -f $@; exit 1; }

$(VIEWS)/gds/delgany.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@
	scripts/check_views.sh $@ || { rm -f $@; exit 1; }

$(VIEWS)/constraints/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

# The committed pad list must be the one that the table gives
$(VIEWS)/pads/pads.csv $(VIEWS)/pads/pads.rst &: flow/pads.tsv flow/pad_table.tcl flow/config.mk doc/pads.csv doc/pads.rst
	mkdir -p $(VIEWS)/pads
	tclsh flow/pad_table.tcl doc $(VIEWS)/pads
	for file in pads.csv pads.rst; do \
		cmp -s doc/$$file $(VIEWS)/pads/$$file || { \
			echo "FAIL views: doc/$$file differs from the table, run tclsh flow/pad_table.tcl doc"; \
			rm -f $(VIEWS)/pads/pads.csv $(VIEWS)/pads/pads.rst; exit 1; }; \
	done

$(VIEWS)/verilog/delgany.v $(VIEWS)/verilog/delgany_layout.v $(VIEWS)/lef/delgany.lef &: \
		$(VIEW_ODB) $(VIEWS)/pads/pads.csv scripts/write_views.tcl $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_CORNER=slow_1p08V_125C VIEW_OUT=$(VIEWS) VIEW_PADS=$(VIEWS)/pads/pads.csv \
		$(VIEW_OPENROAD) scripts/write_views.tcl > $(VIEW_LOGS)/layout.log 2>&1 || { tail -20 $(VIEW_LOGS)/layout.log; exit 1; }
	scripts/check_views.sh $(VIEWS)/verilog/delgany.v $(VIEWS)/verilog/delgany_layout.v $(VIEWS)/lef/delgany.lef

$(VIEWS)/sdc/delgany_%.sdc: $(VIEW_ODB) $(VIEW_CONSTRAINTS) scripts/write_sdc.tcl $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_CORNER=slow_1p08V_125C VIEW_SDC=constraints/$*.sdc VIEW_FILE=$@ \
		$(VIEW_OPENROAD) scripts/write_sdc.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }
	scripts/check_views.sh $@

# Each corner's model from functional constraints, with that corner alone
# loaded: with several, every model gets the slow clock-to-output.
$(VIEWS)/lib/delgany_%.lib: $(VIEWS)/spef/delgany_%.spef $(VIEW_ODB) $(VIEW_CONSTRAINTS) scripts/write_liberty.tcl $(VIEW_SCRIPTS)
	mkdir -p $(VIEW_LOGS)
	VIEW_ODB=$(VIEW_ODB) VIEW_CORNER=$* VIEW_SPEF=$< VIEW_SDC=constraints/func.sdc VIEW_FILE=$@ \
		$(VIEW_OPENROAD) scripts/write_liberty.tcl > $(VIEW_LOGS)/liberty_$*.log 2>&1 || { tail -20 $(VIEW_LOGS)/liberty_$*.log; exit 1; }
	scripts/check_views.sh $@

# Checks on the detailed placement, as CI runs them. The copies of the
# single logic are spread apart for the last time after legalization.
PLACE_ODB := $(RESULTS)/3_place.odb

early: place
	signoff run $(CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	python3 scripts/voted_registers.py $(RESULTS)/1_2_yosys.v $(BUILD)/flow/voted_registers.tsv
	CHECK_ODB=$(PLACE_ODB) VOTED_REGISTERS=$(BUILD)/flow/voted_registers.tsv \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

own-checks: place
	CHECK_ODB=$(PLACE_ODB) tests/own_checks.sh

ci: mutants upsets place early check-floorplan own-checks

# Sign-off and the project's own checks on the routed chip. The netlist
# simulations, the fault cases and the upsets need nothing from sign-off and
# run beside it; the layout checks read sign-off's extraction, IR and power,
# and run after it. Every step runs; the target fails if any of them failed.
SIM := $(BUILD)/sim
SIGNOFF_OUT := $(BUILD)/signoff/delgany
SIGNOFF_JOBS ?= 6
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, as the
# run of record does.
SIGNOFF_FLAGS ?=

signoff: gds
	status=0; \
	mkdir -p $(SIM); \
	( $(MAKE) --no-print-directory own-sims > $(SIM)/own_sims.log 2>&1; echo $$? > $(SIM)/own_sims.rc ) & \
	sims=$$!; \
	signoff run $(CONFIG) -D stage=$(STAGE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-layout || status=1; \
	wait $$sims; \
	cat $(SIM)/own_sims.log; \
	test "$$(cat $(SIM)/own_sims.rc)" = 0 || { echo "FAIL own-sims"; status=1; }; \
	exit $$status

own-final:
	status=0; \
	$(MAKE) --no-print-directory own-layout || status=1; \
	$(MAKE) --no-print-directory own-sims || status=1; \
	exit $$status

own-layout:
	FINAL_ODB=$(FINAL)/6_final.odb FINAL_DEF=$(FINAL)/6_final.def FLOW_GDS=$(FINAL)/6_final.gds FINAL_GDS=$(GDS) \
		SIGNOFF_OUT=$(SIGNOFF_OUT) tests/own_checks.sh final

own-sims:
	status=0; \
	sim/netlist_sim.sh reset_outputs $(FINAL)/6_final.v $(SIM)/reset_outputs || status=1; \
	sim/netlist_sim.sh bist $(FINAL)/6_final.v $(SIM)/bist || status=1; \
	sim/netlist_sim.sh bist $(FINAL)/6_final.v $(SIM)/bist_coupling \
		+fault=coupling +fault_macro=3 +fault_row=300 +fault_aggressor=20 +fault_bit=11 || status=1; \
	sim/netlist_sim.sh bist $(FINAL)/6_final.v $(SIM)/bist_stuck \
		+fault=stuck +fault_macro=6 +fault_row=5 +fault_bit=33 +fault_value=0 || status=1; \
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
