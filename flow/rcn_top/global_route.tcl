# The flow's own step ends with an incremental route for power recovery that stops on any congestion left
# (GRT-0116), so the top is routed globally by this script, with the congestion handed on to the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source $::env(RCN_FLOW_DIR)/pre_grt.tcl

set ::rcn_legalize_args {}
if { [info exists ::env(RCN_MAX_DISPLACEMENT)] } {
  set ::rcn_legalize_args [list -max_displacement $::env(RCN_MAX_DISPLACEMENT)]
}

proc rcn_report_routes { stem } {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    -group_path_count 5 > $::env(REPORTS_DIR)/5_1_grt_${stem}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    -group_path_count 5 > $::env(REPORTS_DIR)/5_1_grt_${stem}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_${stem}_electrical.rpt
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_report_routes routed

# Placement parasitics missed long nets on the routes by far: in top run 15 a buffer drove 86 fF into a north
# slice's fence_req with a slew of 1.9 ns on the global routes. Slew, capacitance and timing are repaired here on
# the routes, as the flow's own step does; the modified nets are routed again incrementally, with the congestion
# left allowed.
if { ![info exists ::env(RCN_GRT_REPAIR)] || $::env(RCN_GRT_REPAIR) } {
  global_route -start_incremental
  repair_design_helper
  detailed_placement {*}$::rcn_legalize_args
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing

  # In run 19 the incremental router's edge usage wrapped (GRT-0229, usage 65535) two hundred moves into
  # repair_timing. With RCN_GRT_TIMING_INCREMENTAL = 0, timing is repaired on the routes as they stand and the
  # whole block is routed again afterwards.
  # The full route after a repair moves slack again, so RCN_GRT_TIMING_PASSES repairs and routes take turns. On
  # the build of RTL 72d3b6f this did not converge: -31.9 ps of setup and -17.1 ps of hold after the first pass,
  # -35.6 and -18.5 after the second.
  set incremental [expr { ![info exists ::env(RCN_GRT_TIMING_INCREMENTAL)] || $::env(RCN_GRT_TIMING_INCREMENTAL) }]
  set passes [expr { $incremental || ![info exists ::env(RCN_GRT_TIMING_PASSES)] ? 1 : $::env(RCN_GRT_TIMING_PASSES) }]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if { $incremental } {
      global_route -start_incremental
    }
    if { $::env(REPAIR_HOLD) } {
      repair_timing_helper
    } else {
      repair_timing_helper -setup
    }
    detailed_placement {*}$::rcn_legalize_args
    if { $incremental } {
      global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
    } else {
      global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    check_placement -verbose
    rcn_report_routes repaired
  }
}

# The kit has no antenna diode cell (GRT-0246: no cell of class CORE ANTENNACELL), so the flow's antenna repair
# can insert nothing; the global routes are checked here, and the routed wires by sign-off's antenna check.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
