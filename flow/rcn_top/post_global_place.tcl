# top's own scan chains, on scan_in and scan_out bits 32 to 35
source $::env(RCN_COMMON)/scan_stitch.tcl

# top's registers into the strip
source $::env(RCN_FLOW_DIR)/control_region.tcl

# south-row ingress buffers below their ports
source $::env(RCN_FLOW_DIR)/ingress_buffers.tcl

# arbiters' joins below the input bands
source $::env(RCN_FLOW_DIR)/join_place.tcl

# spare cells beside the arbiters
source $::env(RCN_COMMON)/spare_cells.tcl
