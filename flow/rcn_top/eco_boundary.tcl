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
#   4. setup by sizing;
#   5. arbiter registers still under their reserve move behind a clock buffer of their own on their leaf
#      (ECO_LATE_CLOCK_CELL, none when unset), within the reserve of their outputs, the hold margin of their
#      inputs and the latest clock arrival of the top's own registers;
#   6. register and clock-gate clock pins over ECO_FAR_CLOCK_SLEW (ps, at the worst corner; none when unset) get a
#      buffer of their own (ECO_FAR_CLOCK_CELL) halfway between their leaf buffer and them, where their inputs'
#      setup and hold and their outputs' setup keep ECO_FAR_CLOCK_ROOM over the margins after the clock shift
#      that the buffer is estimated to make;
#   7. hold buffers.
# ECO_ROOT_REMOVE may be empty or unset: with the views of slice vtr the top's root delay stays as built.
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
set root_remove [expr {[info exists ::env(ECO_ROOT_REMOVE)] ? $::env(ECO_ROOT_REMOVE) : ""}]
foreach name $root_remove {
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

# 5. later capture clocks for arbiter registers still under the reserve. On run 24 eco the 45 arbiter endpoints
# under 60 ps were all offer copies of the columns, whose own outputs (into the winner registers) kept 250 to 450 ps.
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

set late_moved 0
if {[info exists ::env(ECO_LATE_CLOCK_CELL)] && $::env(ECO_LATE_CLOCK_CELL) ne ""} {
  # the latest clock arrival among the top's own flops (the slices and the clock gates aside)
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
  # The new clock nets have no wire load until sign-off extracts them, so their buffers read early here (on the
  # slice's vtb a moved register with 45 ps of room at its outputs kept 28 ps after extraction):
  # ECO_LATE_CLOCK_GUARD (ps) asks that much more room at the outputs and at the inputs' hold.
  set late_guard [expr {[info exists ::env(ECO_LATE_CLOCK_GUARD)] ? $::env(ECO_LATE_CLOCK_GUARD) : 0}]
  set late_leaves [dict create]
  foreach pin $arbiter_ends {
    set d_setup [get_property $pin slack_max]
    if {$d_setup >= $reserve} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/CLK]
    set q_room [expr {[rcn_launch_slack $clock_pin] - $reserve - $late_guard}]
    set hold_room [expr {[get_property $pin slack_min] - $hold_margin - $late_guard}]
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
  # ECO_LATE_CLOCK_CELL lists the buffers from the slowest, each as CELL or CELL:STAGES (that many in series): a
  # register whose room the delay exceeds goes back to its leaf and is tried again behind the next entry
  set late_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^late_clk_eco_([0-9]+)$} [$inst getName] -> number]} {
      set late_index [expr {max($late_index, $number + 1)}]
    }
  }
  foreach late_entry $::env(ECO_LATE_CLOCK_CELL) {
    lassign [split $late_entry :] late_cell stages
    if {$stages eq ""} {
      set stages 1
    }
    set late_master [$db findMaster $late_cell]
    if {$late_master eq "NULL"} {
      utl::error FLW 988 "no master $late_cell for the arbiter registers' clock buffers"
    }
    set retry [dict create]
    dict for {leaf_name flops} $late_leaves {
      set leaf [$block findNet $leaf_name]
      set sum_x 0
      set sum_y 0
      foreach inst $flops {
        lassign [rcn_iterm_center [$inst findITerm CLK]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $flops]}]
      set y [expr {$sum_y / [llength $flops]}]
      set buffers {}
      set nets {}
      set input $leaf
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $late_master late_clk_eco_$late_index]
        set net [odb::dbNet_create $block late_clknet_eco_$late_index]
        incr late_index
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $input
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend nets $net
        set input $net
      }
      foreach inst $flops {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $input
      }
      set kept 0
      foreach inst $flops {
        set clock_pin [get_pins [rcn_pin [$inst findITerm CLK]]]
        set d_pin [get_pins [rcn_pin [$inst findITerm D]]]
        if {[rcn_launch_slack $clock_pin] < $reserve + $late_guard
            || [get_property $d_pin slack_min] < $hold_margin + $late_guard
            || [rcn_clock_arrival $clock_pin] > $latest} {
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $leaf
          dict lappend retry $leaf_name $inst
          utl::info FLW 987 "late clock: [$inst getName] back on $leaf_name from $late_entry"
        } else {
          incr kept
        }
      }
      if {$kept == 0} {
        foreach buffer $buffers {
          odb::dbInst_destroy $buffer
        }
        foreach net $nets {
          odb::dbNet_destroy $net
        }
      } else {
        incr late_moved $kept
        utl::info FLW 987 "late clock: [llength $buffers] x $late_cell on $leaf_name drive $kept arbiter registers"
      }
    }
    set late_leaves $retry
  }
  utl::info FLW 987 "late clock: latest flop clock arrival [format %.1f $latest] ps, $late_moved arbiter registers moved"
  set paths [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $arbiter_ends \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  utl::info FLW 986 "arbiter register paths after the late clocks: worst slack\
    [format %.1f [get_property [lindex $paths 0] slack]] ps against a reserve of $reserve ps"
}
rcn_report "after later capture clocks for $late_moved arbiter registers"

# 6. clock pins far from their leaf buffer. The second round moved such pins to a nearer leaf of matching arrival
# where one existed; on run 24 eco the fence tracker's slice requests, the core reset synchronizer, a reset-control
# flop and some clock gates still read 60 to 120 ps at the worst corner. Pins of one leaf within 20 um of each
# other share a buffer, placed halfway between the leaf buffer and their centre, so that each half of the old wire
# has a driver.
# The edited clock nets have no wire load in this timer until sign-off extracts them again, so after the edit it
# reads their registers' clocks early, by as much as the old wire's delay (a fence request's capture 45 ps early
# in a trial on eco). The move is judged before the edit instead: a buffer of delay B halfway along a wire of delay
# W (the pin's clock arrival less its leaf buffer's output, as extracted) gives two wires of about W/4 each, so the
# clock moves by about B - W/2. A register moves only if its inputs' setup can lose the earlier part of that, its
# inputs' hold and its outputs' setup the later part, and each still keeps ECO_FAR_CLOCK_ROOM (ps) over the margins.
# B is taken as ECO_FAR_CLOCK_DELAY (ps).
set slew_moved 0
if {[info exists ::env(ECO_FAR_CLOCK_SLEW)] && $::env(ECO_FAR_CLOCK_SLEW) ne ""} {
  set slew_master [$db findMaster $::env(ECO_FAR_CLOCK_CELL)]
  if {$slew_master eq "NULL"} {
    utl::error FLW 989 "no master $::env(ECO_FAR_CLOCK_CELL) for the far clock pins' buffers"
  }
  set far_room $::env(ECO_FAR_CLOCK_ROOM)
  set slew_groups [dict create]
  set slew_left 0
  # flops and clock gates alike
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $::env(ECO_FAR_CLOCK_SLEW)} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    if {$leaf eq "NULL" || [$leaf getFirstOutput] eq "NULL" || [string match late_clknet_eco_* [$leaf getName]]} {
      continue
    }
    set setup 1e6
    set hold 1e6
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && $other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ne "CLOCK"} {
        set other_pin [get_pins -quiet [rcn_pin $other]]
        if {$other_pin ne ""} {
          set setup [expr {min($setup, [get_property $other_pin slack_max])}]
          set hold [expr {min($hold, [get_property $other_pin slack_min])}]
        }
      }
    }
    set launch [rcn_launch_slack $pin]
    set driver_pin [get_pins [rcn_pin [$leaf getFirstOutput]]]
    set wire [expr {[rcn_clock_arrival $pin] - [rcn_clock_arrival $driver_pin]}]
    set shift [expr {$::env(ECO_FAR_CLOCK_DELAY) - $wire / 2.0}]
    set later [expr {max(0.0, $shift)}]
    set earlier [expr {max(0.0, -$shift)}]
    set text "[get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps on [$leaf getName], wire\
      [format %.1f $wire] ps, clock shift [format %.1f $shift] ps: inputs' setup [format %.1f $setup], hold\
      [format %.1f $hold], outputs' setup [format %.1f $launch] ps"
    if {$setup - $earlier < $setup_margin + $far_room || $hold - $later < $hold_margin + $far_room
        || $launch - $later < $setup_margin + $far_room} {
      utl::info FLW 990 "clock slew: left, $text"
      incr slew_left
      continue
    }
    utl::info FLW 990 "clock slew: $text"
    dict lappend slew_groups [$leaf getName] $iterm
  }
  set slew_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^slew_clk_eco_([0-9]+)$} [$inst getName] -> number]} {
      set slew_index [expr {max($slew_index, $number + 1)}]
    }
  }
  dict for {leaf_name iterms} $slew_groups {
    set leaf [$block findNet $leaf_name]
    lassign [rcn_iterm_center [$leaf getFirstOutput]] dx dy
    # clusters of pins within 20 um of the cluster's first pin
    set clusters {}
    foreach iterm $iterms {
      lassign [rcn_iterm_center $iterm] x y
      set placed 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        set first [lindex $clusters $i 0]
        lassign [rcn_iterm_center $first] fx fy
        if {abs($fx - $x) + abs($fy - $y) <= 20000} {
          lset clusters $i [concat [lindex $clusters $i] [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $iterm]
      }
    }
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach iterm $cluster {
        lassign [rcn_iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set cx [expr {$sum_x / [llength $cluster]}]
      set cy [expr {$sum_y / [llength $cluster]}]
      set buffer [odb::dbInst_create $block $slew_master slew_clk_eco_$slew_index]
      set net [odb::dbNet_create $block slew_clknet_eco_$slew_index]
      incr slew_index
      $net setSigType CLOCK
      foreach bterm [$buffer getITerms] {
        if {[$bterm isInputSignal]} {
          $bterm connect $leaf
        } elseif {[$bterm isOutputSignal]} {
          $bterm connect $net
        }
      }
      $buffer setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
      $buffer setPlacementStatus PLACED
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
      incr slew_moved [llength $cluster]
      utl::info FLW 990 "clock slew: [$buffer getName] on $leaf_name drives [llength $cluster] clock pins"
    }
  }
  utl::info FLW 990 "clock slew: $slew_moved clock pins moved, $slew_left left for want of room"
}
rcn_report "after buffers for $slew_moved far clock pins (their clock nets not yet extracted)"

# 7. hold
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
