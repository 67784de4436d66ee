# Boundary and reserve ECO on the routed slice (variant vt), timed on sign-off's extraction of vt at the slow
# and fast corners with the flow's SDC:
#   1. stage M reserve: the cells on register-to-register paths into the hot table whose slack is under
#      ECO_STAGE_M_RESERVE move to SLVT, and cells on any other path under ECO_SETUP_MARGIN too; a swap that
#      breaks hold at the fast corner is taken back;
#   1b. the hot table's merge registers still short of the margin move behind a clock buffer of their own on
#      their leaf (ECO_LATE_CLOCK_CELL), within the stage M reserve of their outputs, the hold margin of their
#      inputs and the latest flop clock arrival;
#   2. hold buffers off the setup paths: where a hold buffer, or the buffer behind it, drives both loads that need
#      its delay and loads on a failing setup path, the latter move to a copy of the buffer behind it (or to the
#      buffer's own input net), so that only the branch that needs the delay keeps it;
#   3. hold repair against the SDC's port budgets (the ingress inputs' hold budget among them), then step 2
#      again for any buffer that repair put on a shared branch;
# Only new and resized cells are legalized, every net whose pins changed or moved is routed again, and the
# threshold-voltage swaps need no new wire.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(RCN_COMMON)/eco_route.tcl

read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set pins_before [rcn_net_pins $block]
set cells_before [rcn_cell_states $block]
global_route -start_incremental

# The resizer refuses extracted parasitics mixed with its own estimate (EST-0104), so the SPEF alone is read:
# a net that the ECO adds has no wire load until sign-off extracts it again.
foreach {corner file} {slow SS fast FF} {
  set spef $::env(ECO_SPEF_DIR)/$file.spef
  if {![file exists $spef]} {
    utl::error FLW 980 "no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_report "as routed"

# margins in ps, the library's time unit
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set reserve $::env(ECO_STAGE_M_RESERVE)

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
      # By name, the database finds no cell whose hierarchical name holds a bus index (the registers among
      # them), so those stayed as they were in vtb; ECO_VT_REGISTERS = 1 finds every cell through the timer.
      if {$::rcn_vt_registers} {
        set inst [sta::sta_to_db_inst $cell]
      } else {
        set inst [$block findInst [get_full_name $cell]]
      }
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

# 0. clock leaves over ECO_CLOCK_SLEW (ps, the slow corner's slew) are split, so that the far registers of a
# spread group meet the clock-pin slew limit at TT, the copy among them. The clock gate that feeds both leaves
# becomes ECO_CLOCK_GATE_CELL: an ICGx1 left 149.5 ps of slew at a far copy's input, and a copy beside the leaf
# instead left the far registers at up to 117.6 ps (TT) behind their long wire.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  # a round on a database that an earlier round split numbers its own copies after those
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_eco_([0-9]+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  set gate_master [[ord::get_db] findMaster $::env(ECO_CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 970 "no cell $::env(ECO_CLOCK_GATE_CELL)"
  }
  if {[catch {
  foreach net [rcn_slow_clock_leaves $::env(ECO_CLOCK_SLEW)] {
    # leaves driven by a buffer only; a net driven by a clock gate or the port is left as it is
    if {$net eq "NULL"} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set leaf [$output getInst]
    set feed [[$leaf findITerm A] getNet]
    rcn_split_net $net clkbuf_eco_$index clknet_eco_$index
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
      incr index
      continue
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $gate_master} {
      $gate swapMaster $gate_master
      utl::info FLW 971 "[$gate getName] is now $::env(ECO_CLOCK_GATE_CELL)"
    }
    incr index
  }
  } message]} {
    utl::error FLW 972 "clock leaves: $::errorInfo"
  }
  rcn_report "clock leaves split: $index"
}

# 1. threshold-voltage rounds
set ::rcn_vt_registers [expr {[info exists ::env(ECO_VT_REGISTERS)] && $::env(ECO_VT_REGISTERS)}]
lassign [rcn_slvt_count] slvt cells
utl::info FLW 981 "SLVT cells before: $slvt of $cells"
set stage_m_ends {}
foreach pin [get_pins -hierarchical u_hot_table*/D] {
  if {![get_property $pin is_register_clock] && [get_property $pin direction] eq "input"} {
    lappend stage_m_ends $pin
  }
}
set swapped {}
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  # a search frees the paths of the one before it, so each list is read at once
  set reserve_paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $stage_m_ends \
    -group_path_count 3000 -endpoint_path_count 1 -slack_max $reserve -sort_by_slack]
  set reserve_count [llength $reserve_paths]
  set round_cells [rcn_path_cells $reserve_paths]
  set other_paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set other_count [llength $other_paths]
  set round_cells [dict merge $round_cells [rcn_path_cells $other_paths]]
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
  utl::info FLW 982 "round $round: [llength $changes] cells to SLVT on $reserve_count reserve and\
    $other_count failing paths, $undone taken back for hold"
  rcn_report "after threshold-voltage round $round"
  if {[llength $changes] == $undone} {
    break
  }
}
lassign [rcn_slvt_count] slvt cells
utl::info FLW 983 "SLVT cells after: $slvt of $cells ([format %.1f [expr {100.0 * $slvt / $cells}]]%),\
  [llength $swapped] swapped"

# 1b. later capture clock for the hot table's merge registers. Their data comes from the ingress ports through the
# address compare, SLVT throughout after step 1, while their own outputs keep slack to spare and their leaves
# are clocked up to 30 ps ahead of the slice's latest register. A merge register whose setup is under the margin
# moves behind a clock buffer of its own on its leaf, so long as its outputs keep the stage M reserve, its input
# keeps the hold margin, and its clock stays within the latest register arrival (the slice's skew).
proc rcn_clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc rcn_launch_slack {clock_pin} {
  set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# the latest clock arrival among the flops (the macros' clock pins aside)
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set owner [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$owner getMaster] isBlock]} {
    continue
  }
  set arrival [rcn_clock_arrival $pin]
  if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
    set latest $arrival
  }
}
# ECO_LATE_CLOCK_SKEW (ps, unset by default) lets a moved register's clock come up to that much after the
# earliest clock arrival of any register or macro, within the slice's 80 ps skew target, where the latest flop
# arrival is earlier than that
if {[info exists ::env(ECO_LATE_CLOCK_SKEW)] && $::env(ECO_LATE_CLOCK_SKEW) ne ""} {
  set earliest 1e6
  foreach pin [all_registers -clock_pins] {
    set arrival [rcn_clock_arrival $pin]
    if {$arrival ne "" && $arrival ne "INF" && $arrival < $earliest} {
      set earliest $arrival
    }
  }
  set bound [expr {$earliest + $::env(ECO_LATE_CLOCK_SKEW)}]
  utl::info FLW 987 "late clock: earliest clock arrival [format %.1f $earliest] ps, latest flop\
    [format %.1f $latest] ps, moved registers up to [format %.1f $bound] ps"
  set latest [expr {max($latest, $bound)}]
}
# The new clock nets have no wire load until sign-off extracts them, so their buffers read early here: on
# vtb the registers moved with 45 ps of room at their outputs kept 28 ps after extraction. ECO_LATE_CLOCK_GUARD
# (ps, none by default) asks that much more room at the outputs.
set late_guard [expr {[info exists ::env(ECO_LATE_CLOCK_GUARD)] ? $::env(ECO_LATE_CLOCK_GUARD) : 0}]
# flops to move, by leaf net
set late_leaves [dict create]
foreach cell [get_cells -hierarchical u_hot_table.g_select*.merge_q*] {
  set name [get_full_name $cell]
  set d_setup [get_property [get_pins $name/D] slack_max]
  if {$d_setup >= $setup_margin} {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set q_room [expr {[rcn_launch_slack $clock_pin] - $reserve - $late_guard}]
  set hold_room [expr {[get_property [get_pins $name/D] slack_min] - $hold_margin}]
  set skew_room [expr {$latest - [rcn_clock_arrival $clock_pin]}]
  set room [expr {min($q_room, $hold_room, $skew_room)}]
  utl::info FLW 987 "late clock: $name setup [format %.1f $d_setup], room [format %.1f $room]\
    (outputs [format %.1f $q_room], hold [format %.1f $hold_room], skew [format %.1f $skew_room])"
  if {$room < 5.0} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend late_leaves [$leaf getName] $inst
}
# ECO_LATE_CLOCK_CELL lists the buffers from the slowest: a flop whose delay came out over its room goes back
# to its leaf and is tried again behind the next, faster one
# a round on a database that an earlier round left with such buffers numbers its own after theirs
set late_index 0
foreach inst [$block getInsts] {
  if {[regexp {^late_clk_eco_([0-9]+)$} [$inst getName] -> number]} {
    set late_index [expr {max($late_index, $number + 1)}]
  }
}
foreach net [$block getNets] {
  if {[regexp {^late_clknet_eco_([0-9]+)$} [$net getName] -> number]} {
    set late_index [expr {max($late_index, $number + 1)}]
  }
}
set late_moved 0
foreach late_cell $::env(ECO_LATE_CLOCK_CELL) {
  set late_master [[ord::get_db] findMaster $late_cell]
  if {$late_master eq "NULL"} {
    utl::error FLW 985 "no master $late_cell for the merge registers' clock buffers"
  }
  set retry [dict create]
  dict for {leaf_name flops} $late_leaves {
    set leaf [$block findNet $leaf_name]
    set buffer [odb::dbInst_create $block $late_master late_clk_eco_$late_index]
    set net [odb::dbNet_create $block late_clknet_eco_$late_index]
    incr late_index
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $leaf
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [rcn_iterm_center [$inst findITerm CLK]] x y
      incr sum_x $x
      incr sum_y $y
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    $buffer setPlacementStatus PLACED
    set kept 0
    foreach inst $flops {
      set clock_pin [get_pins [rcn_pin [$inst findITerm CLK]]]
      set d_pin [get_pins [rcn_pin [$inst findITerm D]]]
      if {[rcn_launch_slack $clock_pin] < $reserve + $late_guard || [get_property $d_pin slack_min] < $hold_margin
          || [rcn_clock_arrival $clock_pin] > $latest} {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
        dict lappend retry $leaf_name $inst
        utl::info FLW 987 "late clock: [$inst getName] back on $leaf_name from $late_cell"
      } else {
        incr kept
      }
    }
    if {$kept == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } else {
      incr late_moved $kept
      utl::info FLW 987 "late clock: [$buffer getName] ($late_cell) on $leaf_name drives $kept merge registers"
    }
  }
  set late_leaves $retry
}
utl::info FLW 987 "late clock: latest flop clock arrival [format %.1f $latest] ps, $late_moved merge registers moved"
rcn_report "after later capture clocks for $late_moved merge registers"

# 2. hold buffers off the setup paths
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

proc rcn_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc rcn_rehome {label setup_margin hold_margin} {
  set block [ord::get_db_block]
  set holds [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set cell [lindex [get_cells -quiet -of_objects [get_property $point pin]] 0]
      if {$cell ne "" && [string match hold* [get_name $cell]]} {
        dict set holds [get_full_name $cell] 1
      }
    }
  }
  set moved 0
  # numbered after every copy and net already in the database, an earlier round's among them
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^rehome_eco_([0-9]+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^rehome_net_eco_([0-9]+)$} [$net getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  foreach name [dict keys $holds] {
    set hold [$block findInst $name]
    set source [rcn_input_net $hold]
    set branch [rcn_output_net $hold]
    if {$source eq "NULL" || $branch eq "NULL"} {
      continue
    }
    # the buffer behind a hold buffer that drives it alone is copied; other loads go to the source net itself
    set behind NULL
    set loads [rcn_loads $branch]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set behind [[lindex $loads 0] getInst]
      set loads [rcn_loads [rcn_output_net $behind]]
    }
    set hold_delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    set movers {}
    foreach load $loads {
      set pin [get_pins -quiet [rcn_pin $load]]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_margin && [get_property $pin slack_min] > $hold_margin + 2 * $hold_delay} {
        lappend movers $load
      }
    }
    if {[llength $movers] == 0 || [llength $movers] == [llength $loads]} {
      # all or none: the buffer is either wholly needed or wholly on setup paths, which repair handles
      continue
    }
    if {$behind ne "NULL"} {
      set copy [odb::dbInst_create $block [$behind getMaster] rehome_eco_$index]
      set net [odb::dbNet_create $block rehome_net_eco_$index]
      incr index
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lassign [$behind getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    } else {
      set net $source
    }
    foreach load $movers {
      $load disconnect
      $load connect $net
    }
    incr moved [llength $movers]
    utl::info FLW 984 "$label: $name ([format %.1f $hold_delay] ps): [llength $movers] of [llength $loads] loads\
      moved ahead of it[expr {$behind ne "NULL" ? " to a copy of [$behind getName]" : ""}]"
  }
  rcn_report "$label: $moved loads moved ahead of hold buffers"
}

rcn_rehome "hold buffers off setup paths" $setup_margin $hold_margin
repair_timing -setup -sequence "sizeup,vt_swap" -setup_margin $setup_margin -verbose
rcn_report "setup repaired by sizing"

# 3. hold against the port budgets, then the same again for buffers that repair put on a shared branch
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
rcn_report "hold repaired"
rcn_rehome "after hold repair" $setup_margin $hold_margin
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -group_path_count 1 -fields {slew cap}
report_checks -path_delay min -format end -group_path_count 10

set report [open $::env(REPORTS_DIR)/6_0_eco_boundary.txt w]
foreach name [lsort $swapped] {
  puts $report "slvt $name"
}
close $report

# The first run of this ECO (on slice run 14) stopped at the end of the router's first pass with DRT-1231 on
# this scan enable pin, whose net it had not touched (a new hold buffer beside the flop takes the pin's access
# point); on slice run 15 it stopped the same way on head[98]'s. Their nets are routed again, and so are the
# nets of the pins named in ECO_NEIGHBOUR_PINS near any moved cell (flow/common/eco_route.tcl).
set stuck_pins [list {u_flush_queue.head\[162\]$_DFF_P_/SE} {u_flush_queue.head\[98\]$_DFF_P_/SE}]
# slice run 16's closing ECO stopped the same way on a flush queue slot's scan input (ECO_STUCK_PINS)
if {[info exists ::env(ECO_STUCK_PINS)]} {
  # split keeps the names' escaped brackets, which list parsing would drop
  foreach pin [split [string trim $::env(ECO_STUCK_PINS)]] {
    lappend stuck_pins $pin
  }
}
# ECO_DRY_RUN stops before any cell moves, to read the edits' timing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  utl::info FLW 988 "dry run: stopped before legalization"
  exit
}
rcn_legalize_and_route $block $pins_before $cells_before $stuck_pins
rcn_report "routed, on the sign-off parasitics of the unchanged nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# the constraints of this ECO, the port budgets among them, go with the database to the final report
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
