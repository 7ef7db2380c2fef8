# global routing
# clock nets on M4 to M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl

# finishing
# the fakeram views have no layout, so the merged GDS holds their outlines only
export GDS_ALLOW_EMPTY = fakeram7_.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# the kit has no antenna rules and no diode cell, so the flow's antenna repair
# can do nothing, while its check of every net took over ten minutes a stage
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl
