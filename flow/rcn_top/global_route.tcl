# The flow's own step ends with an incremental route for power recovery that stops on any congestion left
# (GRT-0116), so the top is routed globally by this script, with the congestion handed on to the detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)
source $::env(RCN_FLOW_DIR)/pre_grt.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The kit has no antenna diode cell (GRT-0246: no cell of class CORE ANTENNACELL), so the flow's antenna repair
# can insert nothing; the global routes are checked here, and the routed wires by sign-off's antenna check.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
