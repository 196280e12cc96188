# Port budgets count from the mean clock arrival, which exists only now, so the project's SDC is read again
# before the post-tree repair that the stock step skips.
set ::clock_tree_built 1
read_sdc $::env(KALIJ_SDC)
repair_timing_helper
detailed_placement
