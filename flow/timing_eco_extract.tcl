# Run through the flow's `run` target ahead of timing_eco.tcl, with REPAIR_ODB in the results folder. Extracts that
# routed database and writes its SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_ODB) [expr {[info exists ::env(REPAIR_SDC)] ? $::env(REPAIR_SDC) : "5_1_grt.sdc"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
