# CLOCK TREE
# Skew is bounded so that the tree builder spends none on timing, and the port
# registers stay near the mean arrival that the port budgets count from. The
# root buffer is named, because the builder once picked a BUFx4 that drove
# 55 fF at 189 ps of slew and added 60 ps to every register. The
# SRAMs are clocked from the root by a tree of their own, ahead of the
# registers.
export CTS_ARGS = -max_skew 20 -sink_clustering_size 24 -sink_clustering_max_diameter 50 -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(WALKER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(WALKER_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)

# TIMING REPAIR
# Hold is repaired 10 ps past zero, because flat timing at the top reads hold
# inside a walker some 5 ps worse than the walker alone.
export HOLD_SLACK_MARGIN = 10
