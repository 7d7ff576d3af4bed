# CLOCK TREE
# The port budgets follow the tree, so the hook after it reads the SDC again and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export BALLARAT_SDC = $(PROJECT_DIR)/constraints/ballarat_func.sdc
# The kit's fanout limit of 8 holds on clock nets too. The skew bound keeps the tree from spending skew on
# data paths, which costs hold into the SRAMs and the port registers' spread.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_MAX_SKEW = 0.25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)
