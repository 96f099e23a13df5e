# dunleer_tdp settings after placement

# Constraints, which post_cts.tcl and eco.tcl read again with the tree built
export TOP_CONSTRAINTS = $(TOP_SDC)

# Clock tree
#   pre_cts.tcl builds the trunk of ck_core, an H-tree on the spine's centre
#   line with a tap at each partition column, and the builder makes only the
#   trees of the top's registers below the taps. clock_balance.tcl then
#   brings those trees to one latency. The builder may spend up to 45 ps
#   (5% of the period) of skew where a data path gains by it: the
#   read-report registers in the spine sit between a partition's late
#   outputs and the error counters' long increment. Timing is repaired only
#   once the constraints are read again over the tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -max_skew 30 -useful_skew 45 -repair_clock_nets \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Global and detailed routing, M2 to M7
#   The repair at global routing may also pad hold with the kit's hold
#   buffers.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)pre_global_route.tcl
export GRT_SETUP_SLACK_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Final report
#   The platform gives M8 and M9 no resistance, which stops the report's
#   grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)layer_rc.tcl
