# SETUP REPAIR
# Setup is repaired once the cells are placed, so that the placed design is
# judged against the clock before the tree is built; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
