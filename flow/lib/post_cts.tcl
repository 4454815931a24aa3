source $::env(LIB_FLOW_DIR)/macro_clocks.tcl
buffer_macro_clocks $::env(MACRO_CLOCK_BUFFER)
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
