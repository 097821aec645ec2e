# routing
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_post.tcl
