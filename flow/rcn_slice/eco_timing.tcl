source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc rcn_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc rcn_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc rcn_report {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "setup endpoints failing: [sta::endpoint_violation_count max]\
    hold endpoints failing: [sta::endpoint_violation_count min]"
}

proc rcn_slow_clock_leaves {target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $target} {
      set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc rcn_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The loads are split in two groups by location, and the group farther from the buffer moves to a
# copy of it on the same input net, so both groups keep one buffer of delay.
proc rcn_split_net {net buffer_name net_name} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      set parent [$pin getNet]
    }
  }
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks [list $pin {*}[rcn_center $pin]]
    }
  }

  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$distance > $far} {
        set far $distance
        set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach sink $sinks {
      lassign $sink pin x y
      lassign [lindex $seeds 0] x0 y0
      lassign [lindex $seeds 1] x1 y1
      set side [expr {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0) ? 1 : 0}]
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    set seeds {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [expr {max(1, [llength $group])}]
      lappend seeds [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }

  lassign [rcn_center [$net getFirstOutput]] driver_x driver_y
  set distances {}
  foreach seed $seeds {
    lappend distances [expr {abs($driver_x - [lindex $seed 0]) + abs($driver_y - [lindex $seed 1])}]
  }
  set moved [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  lassign [lindex $seeds $moved] x y

  set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
  set leaf [odb::dbNet_create $block $net_name]
  $leaf setSigType [$net getSigType]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $leaf
    }
  }
  foreach sink [lindex $groups $moved] {
    [lindex $sink 0] connect $leaf
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 960 "[$net getName]: [llength [lindex $groups $moved]] of [llength $sinks] loads\
    moved to $buffer_name at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um"
}

# routed slice
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set pins_before [rcn_net_pins $block]
set cells_before [rcn_cell_states $block]
global_route -start_incremental

# The resizer refuses extracted parasitics mixed with its own estimate (EST-0104), so the SPEF
# alone is read: a net that the ECO adds has no wire load until sign-off extracts it again.
if {[file exists $::env(ECO_SPEF_DIR)/SS.spef] && [file exists $::env(ECO_SPEF_DIR)/FF.spef]} {
  set spef_slow $::env(ECO_SPEF_DIR)/SS.spef
  set spef_fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  utl::warn FLW 961 "no sign-off parasitics in $::env(ECO_SPEF_DIR), the flow's own extraction serves both corners"
  set spef_slow $::env(ECO_SOURCE_DIR)/6_final.spef
  set spef_fast $::env(ECO_SOURCE_DIR)/6_final.spef
}
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# The port budgets count from a reference pin that the SDC picks by clock arrival, so the
# constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_report "as routed"

# clock leaves over the slew target
set index 0
foreach net [rcn_slow_clock_leaves $::env(ECO_CLOCK_SLEW)] {
  rcn_split_net $net clkbuf_eco_$index clknet_eco_$index
  incr index
}
rcn_report "clock leaves split: $index"

# ECO_STEPS "all" repairs setup as below; "clock" splits the clock leaves alone and then repairs hold
set eco_steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "all"}]
if {$eco_steps eq "all"} {
  # setup by sizing
  repair_timing -setup -sequence "sizeup,vt_swap" -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  rcn_report "sized"

  # hold buffers on failing setup paths
  set candidates [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  # A buffer goes only where the fast corner's hold slack after it covers its delay with the margin,
  # and the slack is read again after every removal because buffers in a chain share it.
  set removed 0
  foreach name [dict keys $candidates] {
    set output [get_pins -quiet $name/Y]
    if {[llength $output] != 1} {
      continue
    }
    set input [get_pins $name/A]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set slack [get_property $output slack_min]
    if {$slack > $::env(ECO_HOLD_MARGIN) + 2 * $delay} {
      remove_buffers [get_cells $name]
      incr removed
    }
  }
  utl::info FLW 962 "hold buffers on failing setup paths: [dict size $candidates], removed $removed"
  rcn_report "hold buffers removed"

  # Buffered nets on failing paths whose wire delay to a load is long are split like the clock
  # leaves. The resizer's own buffering needs estimated parasitics, which the SPEF excludes.
  set long_nets [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
      if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] < 3} {
        continue
      }
      set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set wire 0
      foreach edge {rise fall} {
        set wire [expr {max($wire, [get_property $pin arrival_max_$edge] - [get_property $source arrival_max_$edge])}]
      }
      if {$wire > $::env(ECO_WIRE_DELAY)} {
        dict set long_nets [$net getName] $net
      }
    }
  }
  set index 0
  dict for {name net} $long_nets {
    rcn_split_net $net split_eco_$index net_eco_$index
    incr index
  }
  rcn_report "long buffered nets split: $index"

  # remaining setup by sizing, then hold
  repair_timing -setup -sequence "sizeup,vt_swap" -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  rcn_report "setup repaired"

}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
rcn_report "hold repaired"

# legalize the changed cells only
set cells_edited [rcn_cell_states $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [dict get $cells_edited $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set cells_after [rcn_cell_states $block]
set moved_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved_cells $name 1
  }
}
set pins_after [rcn_net_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 963 "cells changed or added: [dict size $moved_cells], nets to route again: $rerouted"

# The first two runs stopped in detailed routing with DRT-1231 on this scan enable pin, whose net the
# ECO had not touched (place10185 beside it grew to BUFx16f and moved up a row). Its net is routed again
# too. Routing the nets of every cell near a changed one instead left 12,206 violations after the first pass.
set stuck_pins {{u_hot_table.g_entry\[2\].addr_q\[30\]$_DFF_P_/SE}}
foreach name $stuck_pins {
  set inst [$block findInst [file dirname $name]]
  set net [[$inst findITerm [file tail $name]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 964 "[$net getName] of $name routed again"
}

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 1 {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

rcn_report "routed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
