# TIMING BY CORNER
# The stock report annotates the SPEF once for all corners. Each corner reads it again, and the project's SDC
# is read again so that scan_en is held at 0 as in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "final timing: corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1
}
