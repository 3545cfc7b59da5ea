# CLOCK TREE
# cts.tcl takes the walkers off the clock net and draws the trunk with a tap
# for each row. The tree builder then builds below the taps, and post_cts.tcl
# brings the taps and the walker pins to a common latency before timing is
# repaired at both corners. It reads the level's own flow constraints, which
# a grade's settings name in SDC_FILE, so that every stage from the tree on
# repairs against that grade's clock.
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5
