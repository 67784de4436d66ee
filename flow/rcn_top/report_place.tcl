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

# timing, setup at the slow corner and hold at the fast one
proc worst { scene delay } {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack]
  if { [llength $paths] == 0 } {
    return inf
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
note "setup slow: worst slack [worst slow max] ps"
note "hold fast: worst slack [worst fast min] ps"
report_tns -max -digits 1 > $reports/3_9_tns.rpt
report_tns -min -digits 1 >> $reports/3_9_tns.rpt
set tns [open $reports/3_9_tns.rpt]
note "tns: [string map {\n {, }} [string trim [read $tns]]]"
close $tns

# slack by unit, at the registers that each unit captures
set all_registers [all_registers -cells]
foreach {unit pattern} {
  input g_input*u_input*
  arbiter g_egress*u_arbiter*
  merge g_egress*u_merge*
  output g_egress*u_output*
  fence u_fence_tracker*
  registers u_registers*
  reset u_reset_control*
} {
  set registers {}
  foreach register $all_registers {
    if { [string match $pattern [get_full_name $register]] } {
      lappend registers $register
    }
  }
  if { [llength $registers] == 0 } {
    note [format "  %-10s no registers" $unit]
    continue
  }
  set paths [find_timing_paths -to $registers -path_delay max -scenes slow -sort_by_slack]
  set worst [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "inf" }]
  note [format "  %-10s %5d registers, worst setup slack %s ps" $unit [llength $registers] $worst]
}

report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin fanout} -digits 1 > $reports/3_9_setup_paths.rpt
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -digits 1 > $reports/3_9_hold_paths.rpt

close $summary
