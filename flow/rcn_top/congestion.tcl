source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# trial global route of the placed top
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/3_9_congestion.rpt -verbose
