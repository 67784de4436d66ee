# Procedures that the ECO stages on routed databases share: the record of every net's pins and every cell's
# state before the edits, a timing summary, and the legalization and routing of what the edits changed.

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

# master, location and orientation of every cell
proc rcn_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Worst slacks are read from a path search: after swapMaster, report_worst_slack can return a stale figure
# (-1,463.7 ps against a searched -48.0 ps on the slice's vt variant).
proc rcn_report {label} {
  puts "$label"
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "worst $kind slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
  }
  puts "setup endpoints failing: [sta::endpoint_violation_count max]\
    hold endpoints failing: [sta::endpoint_violation_count min]"
}

proc rcn_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock leaf nets with a clock pin over the slew target (ps, the worst corner loaded)
proc rcn_slow_clock_leaves {target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $target} {
      # a spare flop's clock pin has no net
      set nets_of_pin [get_nets -quiet -of_objects $pin]
      if {[llength $nets_of_pin] == 0} {
        continue
      }
      set net [sta::sta_to_db_net [lindex $nets_of_pin 0]]
      if {$net eq "NULL"} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# centre of a pin's cell
proc rcn_iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The loads are split in two groups by location, and the group farther from the buffer moves to a
# copy of it on the same input net, so both groups keep one buffer of delay.
# With place "near", the copy stands beside the buffer instead of among its loads, so that a weak driver of
# their common input net (a clock gate) sees no long wire.
proc rcn_split_net {net buffer_name net_name {place far}} {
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
      lappend sinks [list $pin {*}[rcn_iterm_center $pin]]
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

  lassign [rcn_iterm_center [$net getFirstOutput]] driver_x driver_y
  set distances {}
  foreach seed $seeds {
    lappend distances [expr {abs($driver_x - [lindex $seed 0]) + abs($driver_y - [lindex $seed 1])}]
  }
  set moved [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  lassign [lindex $seeds $moved] x y
  if {$place eq "near"} {
    set x $driver_x
    set y $driver_y
  }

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

# New and resized cells are legalized with every other cell locked. A cell whose master changed to a twin of
# the same footprint (a threshold-voltage swap) keeps its wires; every net whose pins changed, or that reaches
# a cell that moved, is routed again. stuck_pins names pins whose nets are routed again as well (DRT-1231).
proc rcn_legalize_and_route {block pins_before cells_before stuck_pins} {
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
  if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set cells_after [rcn_cell_states $block]
  set moved_cells [dict create]
  set added 0
  set swapped 0
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
      dict set moved_cells $name 1
    } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} {
      dict set moved_cells $name 1
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr swapped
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
  # Pins beside a moved or added cell: the router twice found no access point on an untouched scan enable pin
  # next to a new hold buffer (DRT-1231). With ECO_NEIGHBOUR_PINS (pin names) and ECO_NEIGHBOUR_DISTANCE (um),
  # the nets on those pins of every cell within that distance of a moved or added cell are routed again too.
  if {[info exists ::env(ECO_NEIGHBOUR_PINS)] && $::env(ECO_NEIGHBOUR_PINS) ne ""} {
    set reach [expr {round($::env(ECO_NEIGHBOUR_DISTANCE) * [$block getDbUnitsPerMicron])}]
    set boxes {}
    dict for {name unused} $moved_cells {
      set box [[$block findInst $name] getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set neighbours 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set near 0
      foreach b $boxes {
        if {[$box xMax] >= [lindex $b 0] && [$box xMin] <= [lindex $b 2]
            && [$box yMax] >= [lindex $b 1] && [$box yMin] <= [lindex $b 3]} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      foreach pin $::env(ECO_NEIGHBOUR_PINS) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend stuck_pins "[$inst getName]/$pin"
          incr neighbours
        }
      }
    }
    utl::info FLW 993 "$neighbours pins named in ECO_NEIGHBOUR_PINS lie within\
      $::env(ECO_NEIGHBOUR_DISTANCE) um of a moved or added cell"
  }
  set done_nets [dict create]
  foreach name $stuck_pins {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      utl::warn FLW 991 "no instance for the pin $name"
      continue
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    if {[dict exists $done_nets [$net getName]]} {
      continue
    }
    dict set done_nets [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    utl::info FLW 992 "[$net getName] of $name routed again"
  }
  utl::info FLW 990 "cells added: $added, moved or resized: [expr {[dict size $moved_cells] - $added}],\
    swapped to a twin: $swapped; nets to route again: $rerouted"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
  set route_args {}
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 1 {*}$route_args -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
