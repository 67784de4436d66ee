source $::env(RCN_COMMON)/reserve.tcl

# Buffers that repair puts on wires over the slices can be 80 um from the nearest row.
set ::rcn_legalize_args {}
if { [info exists ::env(RCN_MAX_DISPLACEMENT)] } {
  set ::rcn_legalize_args [list -max_displacement $::env(RCN_MAX_DISPLACEMENT)]
}

# port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair (the flow skips its own repair here)
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_reserve
estimate_parasitics -placement

source $::env(RCN_COMMON)/macro_clock.tcl
rcn_attach_macro_clocks
detailed_placement {*}$::rcn_legalize_args
estimate_parasitics -placement

# the port budgets follow the top's tree, now trimmed to the slices
if { [info exists ::env(SLICE_CLOCK_TRUNK)] } {
  rcn_balance_gated_flops
  rcn_trim_strip
  read_sdc $::env(RCN_SDC_FILE)
  set_propagated_clock [all_clocks]
  rcn_reserve
  estimate_parasitics -placement
}

# scan chains reordered by leaf clock net, so that scan paths between leaves need no hold buffers
if { [info exists ::env(SCAN_RESTITCH_BY_CLOCK)] && $::env(SCAN_RESTITCH_BY_CLOCK) } {
  source $::env(RCN_COMMON)/scan_restitch.tcl
  rcn_restitch_by_clock
  estimate_parasitics -placement
}

# the split clock gates' enables and scan enable, and the macros' new clock wires, are unbuffered
repair_design_helper
detailed_placement {*}$::rcn_legalize_args
estimate_parasitics -placement

report_clock_skew
if { $::env(REPAIR_HOLD) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement {*}$::rcn_legalize_args
check_placement -verbose

# the stage's own report comes before this hook
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
