source $::env(RCN_COMMON)/scan_swap.tcl
source $::env(RCN_FLOW_DIR)/input_regions.tcl
