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
# a flop for each RTL register, merged with none, and the FSM pass kept off a register that is no state machine
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_registers.tcl

