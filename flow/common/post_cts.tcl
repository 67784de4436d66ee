# port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair (the flow skips its own repair here)
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(RCN_COMMON)/macro_clock.tcl
rcn_attach_macro_clocks
detailed_placement
estimate_parasitics -placement

# the port budgets follow the top's tree, now delayed for the slices
if { [info exists ::env(SLICE_CLOCK_TRUNK)] } {
  rcn_balance_gated_flops
  rcn_build_slice_trunk
  read_sdc $::env(RCN_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# the split clock gates' enables and scan enable, and the macros' new clock wires, are unbuffered
repair_design_helper
detailed_placement
estimate_parasitics -placement

report_clock_skew
if { $::env(REPAIR_HOLD) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose

# the stage's own report comes before this hook
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
