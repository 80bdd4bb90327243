# The port budgets count from the built tree's mean arrival, so the constraints are read again
# before the repair that the flow's own tree step skips.
set ::clock_tree_built 1
read_sdc $::env(RTX_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
