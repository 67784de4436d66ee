# Further search-and-repair passes on the routed top. The flow's detailed route stops after a set number of
# passes (DETAILED_ROUTE_END_ITERATION); on a routed database the router keeps the wires and works only around
# the violations left, so these passes cost a fraction of the first ones.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_continue.rpt -verbose 1 \
  -droute_end_iter $::env(RCN_ROUTE_CONTINUE_PASSES)]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/drt_continue_antennas.log
if { ![design_is_routed] } {
  error "route continue: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
