# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
