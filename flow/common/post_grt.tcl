source $::env(RCN_COMMON)/reserve.tcl

# Buffers that repair puts on wires over the slices can be 80 um from the nearest row.
set ::rcn_legalize_args {}
if { [info exists ::env(RCN_MAX_DISPLACEMENT)] } {
  set ::rcn_legalize_args [list -max_displacement $::env(RCN_MAX_DISPLACEMENT)]
}

# Placement parasitics missed the global routes by hundreds of picoseconds on the slice, so setup and
# hold are repaired once more on the routes. The flow's own repair at this step starts with
# repair_design, which legalizes the whole block after every thousand nets and ran past an hour.
# the port budgets follow the built tree, and the constraints may have changed since it was built
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_reserve
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
if { $::env(REPAIR_HOLD) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement {*}$::rcn_legalize_args
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
