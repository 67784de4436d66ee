source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set summary [open $reports/3_9_summary.rpt w]

proc note { line } {
  upvar 1 summary summary
  puts $line
  puts $summary $line
}

# placement
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
note [format "cells: %d, area %.1f um2" $cells $area]
check_placement -verbose -report_file_name $reports/3_9_check_placement.rpt
note "placement: check_placement clean"

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_9_grid_$net.rpt
}
note "supplies: VDD and VSS reach every instance"

# timing at the slow corner
set slack [sta::worst_slack_corner [sta::find_corner slow] max]
note [format "setup slow: WNS %.1f ps, TNS %.1f ps" [expr { min(0, $slack * 1e12) }] \
  [expr { [sta::total_negative_slack_corner_cmd [sta::find_corner slow] max] * 1e12 }]]
set slack [sta::worst_slack_corner [sta::find_corner fast] min]
note [format "hold fast: worst %.1f ps" [expr { $slack * 1e12 }]]

# slack by unit, at the registers that each unit captures
foreach {unit pattern} {
  input g_input*u_input*
  arbiter g_egress*u_arbiter*
  merge g_egress*u_merge*
  output g_egress*u_output*
  fence u_fence_tracker*
  registers u_registers*
  reset u_reset_control*
} {
  set registers [get_cells -quiet $pattern -filter "is_sequential == true"]
  if { [llength $registers] == 0 } {
    note [format "  %-10s no registers" $unit]
    continue
  }
  set paths [find_timing_paths -to $registers -path_delay max -corner slow -group_path_count 1]
  set worst [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "inf" }]
  note [format "  %-10s %5d registers, worst setup slack %s ps" $unit [llength $registers] $worst]
}

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_9_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/3_9_hold_paths.rpt

# congestion from a trial global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/3_9_congestion.rpt \
  -verbose
close $summary
