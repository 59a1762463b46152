# every mode's constraints on the stitched netlist, each in a fresh session
set snapshot $::env(OBJECTS_DIR)/3_3_scan_stitched.odb
write_db $snapshot
foreach mode {func shift} {
  set ::env(CHECK_DB) $snapshot
  set ::env(CHECK_SDC) $::env(FLOW_DIR)/constraints/$mode.sdc
  exec openroad -no_init -exit -threads 1 $::env(FLOW_DIR)/check_mode.tcl >@ stdout 2>@ stderr
}
