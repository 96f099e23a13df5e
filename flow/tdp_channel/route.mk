# tdp_channel settings after placement

# Constraints, which post_cts.tcl reads again once the tree is built
export CHANNEL_SDC = $(PROJECT_ROOT)/constraints/tdp_channel.func.sdc

# Clock tree
# The SRAM and field clock pins leave the tree while it is built and join the
# register tree's nearest leaf afterwards. Timing is repaired only after the
# SDC is read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT tree buffers cut the insertion delay from about 320 to 240 ps, and with
# it the on-chip variation between the port registers and the mean arrival,
# which the PHY input window cannot spare. BUFx4 is left out: with the M6
# supply off the reserved tracks, the builder put one at the second level in
# front of the write FIFO's tail registers, which then came 23 ps after the
# port reference register at FF and 29 ps before it at SS, and hold there
# missed by 5 ps with no setup to trade.
export CTS_ARGS = -max_skew 30 -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Global and detailed routing, M2 to M6
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Final views and GDS
# Neither the SRAM stub nor the field has a layout.
export GDS_ALLOW_EMPTY = fakeram.*|tdp_tsv_field

