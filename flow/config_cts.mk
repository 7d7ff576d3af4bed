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
# MARGINS OF THE REPAIRS AFTER THE TREE
# Hold aims at the 0.10 ns that the release keeps at sign-off. From the global routes' estimate to the routed
# extraction the hold of 15,570 endpoints changed by 0.002 ns on average, 99% of them by under 0.03 ns
# (run 021), and the timing ECO mends the rest on the routed database.
# The estimates read routed loads about a fifth light, which cost the lane multipliers 0.6 ns of setup by
# detailed routing (run 020), so setup is repaired to 0.3 ns here and to 0.85 ns by the timing ECO.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.1

# MACRO CLOCKS
# Each SRAM clock pin gets a branch of its own from the deepest net of its tree at which the hold slack at its
# inputs reaches this margin (flow/macro_clock.tcl). Hold repair still pads what the branch leaves short.
export MACRO_CLOCK_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Below their gates the tap macros reached only -0.05 to +0.08 ns of hold and the coefficient macro -0.35 ns
# (run 021), so their branches may leave above the gate, through a copy of it on the same enable. Left
# ungated, the tap macros drew 0.53 mW each with their enable low (run 023). Their enable is low whenever
# their gate is closed in any case (make gate_enable).
export MACRO_CLOCK_ABOVE_GATE = \
  u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_even.u_macro u_core.u_lane_cluster_0.g_lane_0.u_taps_m0_odd.u_macro \
  u_core.u_lane_cluster_0.g_lane_0.u_taps_m1_even.u_macro u_core.u_lane_cluster_0.g_lane_0.u_taps_m1_odd.u_macro \
  u_core.u_lane_cluster_1.g_lane_1.u_taps_m2_even.u_macro u_core.u_lane_cluster_1.g_lane_1.u_taps_m2_odd.u_macro \
  u_core.u_lane_cluster_1.g_lane_1.u_taps_m3_even.u_macro u_core.u_lane_cluster_1.g_lane_1.u_taps_m3_odd.u_macro \
  u_core.u_ref_resampler.u_coef.u_macro

# CHIP SELECT SYNCHRONIZER
# Its two stages take a branch that arrives this much ahead of their leaf at the slow corner, which gives the
# shift-mode hold of spi_cs_n the 0.19 ns that its functional bound could not spare (flow/synchronizer_clock.tcl).
export SYNCHRONIZER_CLOCK_LEAD = 0.4
