export DESIGN_NAME = jinsha_bch
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# sources and constraints
# revision A1 is synthesized from its own design file, with the patched copy of its RTL
DESIGN_JSON ?= design.json
export VERILOG_FILES = $(addprefix $(REPO_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/$(DESIGN_JSON)))
export SDC_FILE = $(REPO_DIR)/constraints/jinsha_bch_flow.sdc

# sram bank, slow and fast views only
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# pins are placed by our own script, so the pad ring views stay out
export LOAD_ADDITIONAL_FILES = 0

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7600

# floorplan
include $(FLOW_DIR)/outline.mk
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# Repair keeps a fifth of each slew and capacitance limit in hand, since placement parasitics
# fall short of the extracted ones. route.tcl raises this to half after global routing.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_wires.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
include $(FLOW_DIR)/backend.mk
