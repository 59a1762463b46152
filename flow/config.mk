export DESIGN_NAME     = neuquen_tdp
export DESIGN_NICKNAME = neuquen_tdp
export PLATFORM        = ihp-sg13g2

export TOP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(TOP_DIR)/flow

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

# settings by stage
# each file is an input of its own stage only, so a change there redoes that stage and the ones after it
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
