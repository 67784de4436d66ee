# Threshold-voltage ECO on the routed slice. The platform's RVT, LVT and SLVT cells share their layout but for
# the implant layers, so a swap to SLVT changes no wire and needs no routing, only a new GDS. Cells on the
# failing setup paths at the slow corner move to SLVT, hold buffers excepted, and a swap that breaks hold at
# the fast corner is taken back.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]

# margins in ps, the library's time unit
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc rcn_report { label } {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "setup endpoints failing: [sta::endpoint_violation_count max]\
    hold endpoints failing: [sta::endpoint_violation_count min]"
}

proc rcn_slvt_master { master } {
  set name [$master getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] } {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

proc rcn_slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

rcn_report "as routed"
lassign [rcn_slvt_count] slvt cells
utl::info FLW 970 "SLVT cells before: $slvt of $cells"

# rounds: the data path cells of each failing endpoint's worst path
set swapped {}
for { set round 0 } { $round < $::env(ECO_VT_ROUNDS) } { incr round } {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set round_cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set name [get_full_name $cell]
      if { [string match hold* [get_name $cell]] } {
        continue
      }
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [$inst isBlock] } {
        continue
      }
      if { [rcn_slvt_master [$inst getMaster]] ne "NULL" } {
        dict set round_cells $name $inst
      }
    }
  }
  if { [dict size $round_cells] == 0 } {
    break
  }
  set changes {}
  dict for {name inst} $round_cells {
    set old [$inst getMaster]
    $inst swapMaster [rcn_slvt_master $old]
    lappend changes [list $inst $old]
  }

  # hold at the fast corner on the swapped cells' outputs' fanout
  set undone 0
  foreach change $changes {
    lassign $change inst old
    set worst 1e6
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if { $pin eq "" } {
          continue
        }
        foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
          set worst [expr { min($worst, [get_property $path slack]) }]
        }
      }
    }
    if { $worst < $hold_margin } {
      $inst swapMaster $old
      incr undone
    } else {
      lappend swapped [$inst getName]
    }
  }
  utl::info FLW 971 "round $round: [llength $changes] cells to SLVT on [llength $paths] paths, $undone taken back for hold"
  rcn_report "after round $round"
  if { [llength $changes] == $undone } {
    break
  }
}

lassign [rcn_slvt_count] slvt cells
utl::info FLW 972 "SLVT cells after: $slvt of $cells ([format %.1f [expr { 100.0 * $slvt / $cells }]]%), [llength $swapped] swapped"
set report [open $::env(REPORTS_DIR)/6_0_eco_vt.txt w]
foreach name [lsort $swapped] {
  puts $report $name
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
