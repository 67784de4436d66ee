# Boundary and reserve ECO on the routed top (variant eco2), timed on sign-off's extraction of eco2 at the slow,
# typical and fast corners with the slices' current views:
#   1. the top's clock root loses the delay buffers named in ECO_ROOT_REMOVE. The slices hang on a trunk of their
#      own from the clock port, and the top's tree was delayed at its root to meet the slices' registers; at the
#      slow corner it clocked the top's registers about 120 ps after the slices' flush registers (hold at the
#      flush outputs) and late against the ingress ports' reference (setup into the slices). The slices' ingress
#      inputs hold 50 ps for the earlier top;
#   2. cells on register-to-register paths into the arbiters whose slack is under ECO_ARBITER_RESERVE, and on any
#      other path under ECO_SETUP_MARGIN, move to SLVT, with hold kept at every corner;
#   3. buffered nets on failing paths whose slew is over ECO_SPLIT_SLEW are split in two by location;
#   4. setup by sizing, then hold buffers;
# Only new and resized cells are legalized, and every net whose pins changed or moved is routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(RCN_COMMON)/eco_route.tcl

read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
# the top was built from LVT and RVT cells; the SLVT cells share their footprints
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set pins_before [rcn_net_pins $block]
set cells_before [rcn_cell_states $block]
global_route -start_incremental

# The resizer refuses extracted parasitics mixed with its own estimate (EST-0104), so a net that the ECO adds has
# no wire load until sign-off extracts it again.
foreach {scene corner} {slow SS typ TT fast FF} {
  set spef $::env(ECO_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 980 "no sign-off parasitics at $spef"
  }
  read_spef -corner $scene $spef
}
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_report "as routed"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set reserve $::env(ECO_ARBITER_RESERVE)

proc rcn_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc rcn_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# 1. the top's clock root
set removed 0
foreach name $::env(ECO_ROOT_REMOVE) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "no clock root buffer $name"
  }
  set source [rcn_input_net $inst]
  set sink [rcn_output_net $inst]
  set loads {}
  foreach iterm [$sink getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $sink
  incr removed
}
rcn_report "clock root buffers removed: $removed"

proc rcn_slvt_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

proc rcn_slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# worst hold slack of the paths through any input that the instance's outputs drive
proc rcn_fanout_hold {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [rcn_pin $load]]
      if {$pin eq ""} {
        continue
      }
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}

# data path cells of the given paths that have an SLVT twin, clock cells and hold buffers aside
proc rcn_path_cells {paths} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [lindex [get_cells -quiet -of_objects [get_property $point pin]] 0]
      if {$cell eq "" || [string match hold* [get_name $cell]]} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      # the clock paths of a path's points stay as built
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} {
        continue
      }
      if {[rcn_slvt_master [$inst getMaster]] ne "NULL"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# 2. threshold-voltage rounds
lassign [rcn_slvt_count] slvt cells
utl::info FLW 982 "SLVT cells before: $slvt of $cells"
set arbiter_ends {}
foreach pin [get_pins -hierarchical g_egress*u_arbiter*/D] {
  if {![get_property $pin is_register_clock] && [get_property $pin direction] eq "input"} {
    lappend arbiter_ends $pin
  }
}
set swapped {}
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  # a search frees the paths of the one before it, so each list is read at once
  set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $arbiter_ends \
    -group_path_count 3000 -endpoint_path_count 1 -slack_max $reserve -sort_by_slack]
  set reserve_count [llength $paths]
  set round_cells [rcn_path_cells $paths]
  set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set other_count [llength $paths]
  set round_cells [dict merge $round_cells [rcn_path_cells $paths]]
  if {[dict size $round_cells] == 0} {
    break
  }
  set changes {}
  dict for {name inst} $round_cells {
    set old [$inst getMaster]
    $inst swapMaster [rcn_slvt_master $old]
    lappend changes [list $inst $old]
  }
  set undone 0
  foreach change $changes {
    lassign $change inst old
    if {[rcn_fanout_hold $inst] < $hold_margin} {
      $inst swapMaster $old
      incr undone
    } else {
      lappend swapped [$inst getName]
    }
  }
  utl::info FLW 983 "round $round: [llength $changes] cells to SLVT on $reserve_count reserve and $other_count\
    failing paths, $undone taken back for hold"
  rcn_report "after threshold-voltage round $round"
  if {[llength $changes] == $undone} {
    break
  }
}
lassign [rcn_slvt_count] slvt cells
utl::info FLW 984 "SLVT cells after: $slvt of $cells ([format %.1f [expr {100.0 * $slvt / $cells}]]%),\
  [llength $swapped] swapped"

# 3. slow nets on failing paths: a buffered net with five pins or more whose slew at a load on a failing path is
# over ECO_SPLIT_SLEW is split in two by location, each half with a buffer of the same kind (the arbiters' and
# input buffers' clock-gate enables fan out to 15 gates along the strip, 288 ps of slew at the last one, which
# sets the gate's setup time at 98 ps)
set slow_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin slew_max] <= $::env(ECO_SPLIT_SLEW)} {
      continue
    }
    set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
    if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] < 5} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    dict set slow_nets [$net getName] $net
  }
}
set index 0
dict for {name net} $slow_nets {
  rcn_split_net $net split_eco3_$index net_eco3_$index
  incr index
}
rcn_report "slow nets on failing paths split: $index"

# 4. setup by sizing, then hold. For the sizing the arbiters' registers take their reserve as extra setup
# uncertainty, so that repair works on their paths as on failing ones; the SDC's uncertainty is restored after.
set arbiter_clocks [get_pins -hierarchical g_egress*u_arbiter*/CLK]
set_clock_uncertainty -setup [expr {30 + $reserve - $setup_margin}] $arbiter_clocks
repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin -verbose
unset_clock_uncertainty -setup $arbiter_clocks
rcn_report "setup repaired"
set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $arbiter_ends \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
utl::info FLW 986 "arbiter register paths: worst slack [format %.1f [get_property [lindex $paths 0] slack]] ps against\
  a reserve of $reserve ps"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
rcn_report "hold repaired"
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay min -format end -group_path_count 20

set report [open $::env(REPORTS_DIR)/6_0_eco_boundary.txt w]
foreach name [lsort $swapped] {
  puts $report "slvt $name"
}
close $report

# ECO_DRY_RUN stops before any cell moves, to read the edits' timing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  utl::info FLW 985 "dry run: stopped before legalization"
  exit
}
rcn_legalize_and_route $block $pins_before $cells_before {}
rcn_report "routed, on the sign-off parasitics of the unchanged nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
