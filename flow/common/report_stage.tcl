source $::env(SCRIPTS_DIR)/util.tcl

set stage $::env(REPORT_STAGE)
set out_dir $::env(REPORTS_DIR)/$stage
file mkdir $out_dir

# design, both corners and the committed constraints
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RCN_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# slack
set summary [open $out_dir/summary.txt w]
foreach {corner kind} {slow max fast min} {
  puts $summary [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $kind \
    [sta::worst_slack -corner $corner -$kind] [sta::total_negative_slack -corner $corner -$kind]]
}

# stage M keeps a margin for later changes
set stage_m [get_cells -quiet $::env(STAGE_M_CELLS)]
set stage_m_regs {}
foreach cell [get_cells -quiet [all_registers -cells]] {
  if {[lsearch -exact $stage_m $cell] >= 0} {
    lappend stage_m_regs $cell
  }
}
if {[llength $stage_m_regs] == 0} {
  utl::error FLW 940 "STAGE_M_CELLS ($::env(STAGE_M_CELLS)) matches no register"
}
set path [lindex [find_timing_paths -to $stage_m_regs -path_delay max -scenes slow] 0]
puts $summary [format "stage M worst setup slack %8.1f ps (%d registers)" \
  [sta::time_sta_ui [$path slack]] [llength $stage_m_regs]]

# worst paths in full and every failing endpoint for triage
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 > $out_dir/hold_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max 0 -format json > $out_dir/setup_failing.json
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# cells by kind and threshold voltage
set counts [dict create]
set flavors [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind [string tolower [$master getType]]
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match SDF* $name]} {
    set kind scan_flop
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    set kind plain_flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } elseif {[string match TIE* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    incr total
    regexp {_ASAP7_75t_(\w+)$} $name -> flavor
    dict incr flavors $flavor
  }
}
puts $summary "cells $total (standard cells without taps)"
dict for {kind count} $counts {
  puts $summary [format "  %-12s %6d" $kind $count]
}
dict for {flavor count} $flavors {
  puts $summary [format "  Vt %-4s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {[dict exists $flavors SL] ? 100.0 * [dict get $flavors SL] / $total : 0.0}]
close $summary

# congestion from a trial global route, which is not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/congestion.rpt -verbose

puts [exec cat $out_dir/summary.txt]
if {$slvt > $::env(SLVT_MAX_PCT)} {
  utl::error FLW 941 [format "SLVT is %.1f%% of cells, above %s%%" $slvt $::env(SLVT_MAX_PCT)]
}
