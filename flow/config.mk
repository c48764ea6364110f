# Delgany-MC on OpenROAD-flow-scripts, IHP SG13G2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = delgany
export DESIGN_NICKNAME = delgany
export PLATFORM = ihp-sg13g2

# Design and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export FLOW_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)
# Depth 4 comes nearest the cell estimate; the RTL default stays 8
export QUEUE_DEPTH ?= 4
export VERILOG_TOP_PARAMS = QUEUE_DEPTH $(QUEUE_DEPTH)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners: synthesis and repair at slow, hold also at fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8511
export REMOVE_ABC_BUFFERS = 1
# ABC would take input pads for buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# Outline. The core side gives 46% starting utilization on the L. It and
# the core offset are multiples of 30.24 um, so that sites, rows and the
# 0.42 um tracks line up with the core origin. The offset leaves 42.88 um
# between the pads' inner edge and the core for the core ring.
export CORE_SIDE = 2026.08
export CORE_OFFSET = 362.88
export CORE_UTILIZATION_TARGET = 46
CORE_END := $(shell awk 'BEGIN { printf "%.2f", $(CORE_OFFSET) + $(CORE_SIDE) }')
DIE_SIDE := $(shell awk 'BEGIN { printf "%.2f", 2 * $(CORE_OFFSET) + $(CORE_SIDE) }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) $(CORE_END) $(CORE_END)

# Floorplan, in um
export WEST_STRIP_WIDTH = 110.4
export SOUTH_STRIP_HEIGHT = 60.48
export NORTH_MARGIN = 30
export MACRO_GAP = 40
export ROW_GAP = 20
export BANK_STRIP_HEIGHT = 20
export BAND_GAP = 20
export REGION_DENSITY = 0.5
export PAD_TABLE = $(FLOW_DIR)/pads.tsv
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_power.tcl
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Global placement weighs nets on the kit's wire values, not the scaled
# estimate of the repairs (flow/global_place.tcl): on the RTL of commit
# f5b3275 that gave a 2% shorter placement and a global route that met its
# overflow in 13 iterations instead of 30 or more (runs/012).
export GPL_WIRE_RC ?= kit
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_groups.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_detail_place.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree too. The flow's own repair
# after the tree is replaced by the one in POST_CTS_TCL, which first reads
# the constraints again with the tree built.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Hold repair after the tree and after global route aims 0.15 ns above the
# check. On run 29 the hold session left 0.10 ns on the global route's
# estimate, and the routed chip missed hold by 0.0175 ns at the slow corner
# in shift (SCAN_EN into bank 1's bist_data registers) and by 0.0056 ns at
# fast (a scan hop in copy 0's north decoder): the routed wires took up to
# 0.12 ns from the estimate.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.2
# The design repairs after placement and after the tree keep 20% below the
# slew and capacitance limits. With no margin, run 19 passed them on the
# placement estimate and signed off 120 pins over the slew limit (macro
# inputs such as bank 1's A_BIST_ADDR[4], 1.70 ns against 0.60) and 25 over
# capacitance (bank 2's A_DOUT[28], 159 fF against 64) on routed wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
# Decap cells break Metal1 rules beside routed pins, so the fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The flow's repair after global routing. With both corners in one session
# the forwarded TX_CLK takes the other corner's latency and the repair
# chases misses that single-corner timing does not show, so the project's
# Makefile runs global routing with the slow corner alone (GRT_CORNERS).
# Hold at fast is left to the ECO. Without this repair, run 22's routed
# setup was 2.2 ns worse than its placement estimate: placement buffers
# (buf_1 and buf_2) drove up to 170 fF of routed wire with 0.9 ns slew.
export SKIP_INCREMENTAL_REPAIR ?= 0
