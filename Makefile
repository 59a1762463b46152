# NUM_CORES is the sign-off command's job count. The flow's thread counts are pinned, so that a run repeats
# exactly: synthesis through the clock tree at PLACE_CORES, global routing on and the ECO stage at ROUTE_CORES
# (the counts of run full_05)
NUM_CORES ?= 4
PLACE_CORES ?= 4
ROUTE_CORES ?= 8
BUILD ?= $(CURDIR)/build
FLOW_WORK ?= $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/neuquen_tdp/base
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/neuquen_tdp/eco
PLACED := $(RESULTS)/3_3_place_gp.odb
# the flow's targets need OpenROAD-flow-scripts and the kit, and stop at once with a plain message when FLOW_HOME or
# PDK_ROOT does not point at them. The other targets (the early sign-off, the floorplan check, the layout pictures,
# clean) run without them.
FLOW_TARGETS := synth floorplan place place-timing cts route finish eco signoff views
FLOW_HOME_HINT := it must point at the flow folder of OpenROAD-flow-scripts, the one with its Makefile and \
  platforms/ihp-sg13g2 (for example /opt/orfs/flow)
PDK_ROOT_HINT := it must point at the folder that holds the IHP SG13G2 kit as ihp-sg13g2 (for example /opt/pdk)
ifneq ($(filter $(FLOW_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(info $(if $(FLOW_HOME),FLOW_HOME=$(FLOW_HOME) holds no Makefile,FLOW_HOME is not set): $(FLOW_HOME_HINT))
FLOW_ENV_UNSET += FLOW_HOME
endif
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2),)
$(info $(if $(PDK_ROOT),PDK_ROOT=$(PDK_ROOT) holds no ihp-sg13g2 folder,PDK_ROOT is not set): $(PDK_ROOT_HINT))
FLOW_ENV_UNSET += PDK_ROOT
endif
ifneq ($(FLOW_ENV_UNSET),)
$(error set $(subst $() , and ,$(strip $(FLOW_ENV_UNSET))) as said above, then run make again)
endif
endif
ORFS_ARGS = -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
ORFS = $(MAKE) $(ORFS_ARGS) NUM_CORES=$(PLACE_CORES)
ORFS_ROUTE = $(MAKE) $(ORFS_ARGS) NUM_CORES=$(ROUTE_CORES)

.PHONY: synth floorplan place place-timing cts route finish eco signoff views check-floorplan early layout-image clean stamps

# restart points
# a stage is redone when the content of its inputs changes, not their dates (scripts/stage_stamps.sh)
stamps:
	scripts/stage_stamps.sh $(RESULTS)

synth: stamps
	$(ORFS) synth

floorplan: stamps
	$(ORFS) floorplan

# synthesis through global placement
place: stamps
	$(ORFS) $(PLACED)

# legalisation and setup repair on placement parasitics
place-timing: stamps
	$(ORFS) place

# the tree, then the shift mode's hold repair on it, which the flow's own steps leave out
SHIFT_HOLD := $(RESULTS)/4_2_shift_hold.odb
cts: stamps
	$(ORFS) cts
	if [ ! -f $(SHIFT_HOLD) ] || [ $(SHIFT_HOLD) -ot $(RESULTS)/4_1_cts.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	  cp $(SHIFT_HOLD) $(RESULTS)/4_cts.odb; \
	fi

route: cts
	$(ORFS_ROUTE) route

finish: cts
	$(ORFS_ROUTE) finish

# engineering change on the routed database into the flow variant eco: sizing, drive buffers and hold delay cells
# on the failing paths, then incremental routing of the touched nets. It reads the sign-off command's extraction
# of the base database, made here with --only parasitics. It is redone when its stage stamp removed its results.
BASE_SIGNOFF := $(BUILD)/signoff/neuquen_tdp.base
ECO = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/eco_config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco
eco: finish
	if [ ! -f $(ECO_RESULTS)/6_final.gds ] || [ ! -f $(ECO_RESULTS)/stage_eco.sha256 ]; then \
	  signoff run signoff/neuquen_tdp.toml -D variant=base --only parasitics -j $(NUM_CORES) --out $(BASE_SIGNOFF) && \
	  $(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_SLOW_SPEF=$(BASE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    ECO_FAST_SPEF=$(BASE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef && \
	  $(ECO) do-6_report do-gds && \
	  cp $(RESULTS)/stage_eco.sha256 $(ECO_RESULTS)/stage_eco.sha256; \
	fi

# the whole level from a clean checkout to GDS and the ECO stage, then the sign-off command and the project's own
# checks on the ECO database
signoff: eco
	NUM_CORES=$(NUM_CORES) VARIANT=eco scripts/signoff.sh

# hand-off views of the final database, with their manifest in runs/
VIEWS ?= $(BUILD)/views
views:
	scripts/views/views.sh --database $(ECO_RESULTS) --views $(VIEWS) --work $(BUILD)/views_work

early:
	signoff run signoff/neuquen_tdp.toml -j $(NUM_CORES) --early $(PLACED) --out $(BUILD)/signoff/neuquen_tdp.early

check-floorplan:
	PLACED_ODB=$(PLACED) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

layout-image:
	LAYOUT_ODB=$(RESULTS)/3_5_place_dp.odb LAYOUT_PNG=$(BUILD)/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 1 scripts/layout_show.tcl
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_PNG=$(BUILD)/layout.png LAYOUT_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads 1 scripts/layout_show.tcl

clean:
	rm -rf $(FLOW_WORK)
