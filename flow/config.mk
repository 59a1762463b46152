export DESIGN_NAME     = neuquen_tdp
export DESIGN_NICKNAME = neuquen_tdp
export PLATFORM        = ihp-sg13g2

export TOP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(TOP_DIR)/flow

# synthesis
export VERILOG_FILES ?= $(TOP_DIR)/rtl/tdp_pkg.sv \
  $(filter-out $(TOP_DIR)/rtl/tdp_pkg.sv,$(sort $(wildcard $(TOP_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export ABC_AREA = 1
# each module gets its own ABC run, so a slow path in one unit no longer relaxes the delay target of the others
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export REMOVE_ABC_BUFFERS = 1

# memories
export SRAM_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0

# the views come from the kit, whose Liberty gives the read data pins a 64 fF limit. The platform's copy
# states it in farads against a picofarad unit, which stops repair at the first resize.
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export HOLD_SLACK_MARGIN = 0.05

# floorplan
# the outline is fixed, so utilisation follows from the placed area
export DIE_AREA  = 0 0 1755 1170
export CORE_AREA = 9.6 10.08 1745.28 1159.2
export TARGET_UTILIZATION = 54
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# macros
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement
# scan insertion on this kit is known to work only without timing-driven placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
