# clock tree
export CTS_BUF_LIST ?= BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl

# repair runs in the hook, after the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
