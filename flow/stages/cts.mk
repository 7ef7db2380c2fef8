# clock tree
# the tree builder goes through the clock gates and gives each gated lane a
# subtree, balanced against the free flops; a gate that drove its 32 flops
# alone gave 319 ps of clock slew against the 60 ps limit. SLVT BUFx12f
# through the tree with an SLVT BUFx16f root; the nets above the leaves keep
# double spacing from the root down to half the tree's depth
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL \
                  -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

