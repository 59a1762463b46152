NUM_CORES ?= 4
BUILD ?= $(CURDIR)/build
FLOW_WORK ?= $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/neuquen_tdp/base
PLACED := $(RESULTS)/3_3_place_gp.odb
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route finish check-floorplan early clean

# restart points
# the flow's own rules miss these hooks, so the stage that reads one is removed when it changes
# func.sdc needs no entry, because synthesis reads its clock period and every later stage follows
$(RESULTS)/2_1_floorplan.odb: flow/scan_replace.tcl
	rm -f $@

$(RESULTS)/2_4_floorplan_pdn.odb: flow/check_grid.tcl $(RESULTS)/2_1_floorplan.odb
	rm -f $@

$(PLACED): flow/scan_stitch.tcl flow/check_constraints.tcl flow/check_mode.tcl \
	flow/constraints/shift.sdc $(RESULTS)/2_4_floorplan_pdn.odb
	rm -f $@

synth:
	$(ORFS) synth

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) floorplan

# synthesis through global placement
place: $(PLACED)
	$(ORFS) $(PLACED)

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

early:
	signoff run signoff/neuquen_tdp.toml -j $(NUM_CORES) --early $(PLACED) --out $(BUILD)/signoff/neuquen_tdp.early

check-floorplan:
	PLACED_ODB=$(PLACED) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

clean:
	rm -rf $(FLOW_WORK)
