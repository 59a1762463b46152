NUM_CORES ?= 8
FLOW_WORK := $(CURDIR)/build/flow
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/neuquen_tdp/base

.PHONY: synth floorplan place cts route finish check-floorplan early clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# through global placement
place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

early:
	signoff run signoff/neuquen_tdp.toml --early $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

clean:
	rm -rf $(FLOW_WORK)
