source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_route.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# The equivalence check pairs registers by name, so a register whose inferred kind changed in the new netlist
# ($_SDFF_PP0_ against $_SDFF_PN0_) takes its new name. Names do not reach the routing.
proc co1_rename {old new} {
  set inst [[ord::get_db_block] findInst $old]
  if {$inst ne "NULL"} {
    $inst rename $new
  }
}
source $::env(ECO_WORK_DIR)/renames.tcl

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

read_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
