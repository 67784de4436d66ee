# The slices' clock pins leave the port's net before the tree builder runs and are fed by a trunk of their own,
# which also carries the two taps that the tree builder starts the top's own tree from.

proc rcn_slice_clock_buffer { name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc rcn_slice_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc rcn_pin_center { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# a buffer driving net from net input, placed at x y
proc rcn_drive { name x y input output } {
  set inst [rcn_slice_clock_buffer $name $x $y]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc rcn_detach_slice_clocks {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $::env(RCN_CLOCK_PORT)] getNet]
  set ::rcn_slice_clock_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "rcn_slice" } {
      continue
    }
    set iterm [$inst findITerm $::env(RCN_CLOCK_PORT)]
    if { [$iterm getNet] eq $root } {
      lappend ::rcn_slice_clock_pins $iterm
      $iterm disconnect
    }
  }
  utl::info FLW 730 "slice clocks: [llength $::rcn_slice_clock_pins] slice clock pins taken off [$root getName]"
}

proc rcn_arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || $value eq "INF" || $value eq "-INF" } {
    utl::error FLW 731 "slice clocks: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# median clock arrival of the top's flops at the slow and the fast corner
# the top's registers on each strip tap, by their clock path; registers on reg_clk reach no tap
proc rcn_strip_pins {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $::env(RCN_CLOCK_PORT)] getNet]
  set pins [dict create 0 {} 1 {}]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]] } {
      continue
    }
    foreach inst [rcn_clock_path [sta::sta_to_db_pin $pin] $root] {
      if { [regexp {^clk_strip_tap([01])$} [$inst getName] -> half] } {
        dict lappend pins $half $pin
        break
      }
    }
  }
  return $pins
}

# median clock arrival of the top's registers at the slow and the fast corner, of one strip tap or both
proc rcn_top_medians { { half "" } } {
  set strip [rcn_strip_pins]
  set selected [expr { $half eq "" ? [concat [dict get $strip 0] [dict get $strip 1]] : [dict get $strip $half] }]
  set slow {}
  set fast {}
  foreach pin $selected {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { $late ne "" && $late ne "INF" && $late ne "-INF" && $early ne "" && $early ne "INF" && $early ne "-INF" } {
      lappend slow $late
      lappend fast $early
    }
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  return [list [lindex $slow [expr { [llength $slow] / 2 }]] [lindex $fast [expr { [llength $fast] / 2 }]]]
}

# a chain of count buffers in front of the loads of net, beside the buffer at x y
proc rcn_delay_chain { prefix net count x y } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set input $net
  for { set index 0 } { $index < $count } { incr index } {
    set output [rcn_slice_clock_net ${prefix}_net$index]
    rcn_drive ${prefix}_$index [expr { $x + 1.0 * $index }] $y $input $output
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# delay of one buffer of the chains, measured on a pilot pair beside the port
proc rcn_stage_delay {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $::env(RCN_CLOCK_PORT)]
  lassign [rcn_pin_center [lindex [$port getBPins] 0]] x y
  set first [rcn_slice_clock_net slice_clk_pilot_net0]
  set second [rcn_slice_clock_net slice_clk_pilot_net1]
  set third [rcn_slice_clock_net slice_clk_pilot_net2]
  set a [rcn_drive slice_clk_pilot_0 $x [expr { $y + 8.0 }] [$port getNet] $first]
  set b [rcn_drive slice_clk_pilot_1 [expr { $x + 1.0 }] [expr { $y + 8.0 }] $first $second]
  set c [rcn_drive slice_clk_pilot_2 [expr { $x + 2.0 }] [expr { $y + 8.0 }] $second $third]
  estimate_parasitics -placement
  set delay [expr { [rcn_arrival [get_pins slice_clk_pilot_2/A]] - [rcn_arrival [get_pins slice_clk_pilot_1/A]] }]
  set fast [expr { [get_property [get_pins slice_clk_pilot_2/A] arrival_min_rise] - [get_property [get_pins slice_clk_pilot_1/A] arrival_min_rise] }]
  set ::rcn_fast_stage_delay $fast
  foreach inst [list $a $b $c] {
    odb::dbInst_destroy $inst
  }
  foreach net [list $first $second $third] {
    odb::dbNet_destroy $net
  }
  return $delay
}

proc rcn_stage_delays {} {
  set slow [rcn_stage_delay]
  return [list $slow $::rcn_fast_stage_delay]
}

# a chain of buffers from net input along the points, returning the last net
proc rcn_buffer_path { prefix input points } {
  set index 0
  foreach point $points {
    lassign $point x y
    set output [rcn_slice_clock_net ${prefix}_net$index]
    rcn_drive ${prefix}_$index $x $y $input $output
    set input $output
    incr index
  }
  return $input
}

# points every step from one point to another, the last one included
proc rcn_steps { from to step } {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set points {}
  for { set index 1 } { $index <= $count } { incr index } {
    set fraction [expr { double($index) / $count }]
    lappend points [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
  }
  return $points
}

# The trunk is built before the tree builder runs. An H-tree from the centre of the slice array reaches every slice
# pin over the same wire and the same buffers: along the strip and up the middle channel to the centre, across
# each half of the array to the channel between its two columns, up to the row gap and down to the strip, and
# along both to a leaf buffer under each pin. The top's own registers hang on two strip taps beside the south
# level buffers, so that the top's tree starts where the slices' pins are one stage away and runs about as deep
# as the slice's own tree. Trunk wires take M6 and M7 at double spacing (doc/spec.rst, Clock).
proc rcn_build_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $::env(RCN_CLOCK_PORT)]
  set root [$port getNet]
  lassign [rcn_pin_center [lindex [$port getBPins] 0]] port_x port_y
  set trunk_y $::env(SLICE_CLOCK_TRUNK_Y)
  set step $::env(SLICE_CLOCK_STEP)
  if { [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)] eq "NULL" } {
    read_lef -library $::env(SLICE_CLOCK_LEF)
  }

  # the top's own sinks, before the trunk joins the port's net
  set sinks {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }

  # slice pins by row and column
  set south {}
  set north {}
  set middle [expr { [[$block getDieArea] yMax] / 2.0 / $dbu }]
  foreach iterm $::rcn_slice_clock_pins {
    lassign [rcn_pin_center $iterm] x y
    if { $y < $middle } {
      lappend south [list $x $y $iterm]
    } else {
      lappend north [list $x $y $iterm]
    }
  }
  set south [lsort -real -index 0 $south]
  set north [lsort -real -index 0 $north]
  if { [llength $south] != 4 || [llength $north] != 4 } {
    utl::error FLW 739 "clock trunk: expected four slices a row, found [llength $south] and [llength $north]"
  }
  set columns {}
  foreach entry $south {
    lappend columns [[lindex $entry 2] getInst]
  }
  proc channel_between { left right } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr { ([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu }]
  }
  set west_x [channel_between [lindex $columns 0] [lindex $columns 1]]
  set middle_x [channel_between [lindex $columns 1] [lindex $columns 2]]
  set east_x [channel_between [lindex $columns 2] [lindex $columns 3]]
  set south_box [[lindex $columns 0] getBBox]
  set north_box [[[lindex $north 0 2] getInst] getBBox]
  set south_y [expr { [$south_box yMin] / double($dbu) - 4.0 }]
  set north_y [expr { ([$south_box yMax] + [$north_box yMin]) / 2.0 / $dbu }]
  set centre_y [expr { ($south_y + $north_y) / 2.0 }]

  # port buffer, then the trunk to the centre
  set trunk [rcn_buffer_path clk_port $root [list [list [expr { max($port_x, 2.0) }] [expr { $port_y + 2.0 }]]]]
  set corners [list [list $port_x $trunk_y] [list $middle_x $trunk_y] [list $middle_x $centre_y]]
  set length [expr { abs($trunk_y - $port_y) + abs($middle_x - $port_x) + abs($centre_y - $trunk_y) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set points {}
  for { set index 1 } { $index <= $count } { incr index } {
    set distance [expr { $length * $index / $count }]
    set from [list $port_x $port_y]
    foreach corner $corners {
      set leg [expr { abs([lindex $corner 0] - [lindex $from 0]) + abs([lindex $corner 1] - [lindex $from 1]) }]
      if { $distance <= $leg + 1e-6 } {
        set fraction [expr { $leg > 0 ? $distance / $leg : 0.0 }]
        lappend points [list [expr { [lindex $from 0] + ([lindex $corner 0] - [lindex $from 0]) * $fraction }] \
          [expr { [lindex $from 1] + ([lindex $corner 1] - [lindex $from 1]) * $fraction }]]
        break
      }
      set distance [expr { $distance - $leg }]
      set from $corner
    }
  }
  set centre [rcn_buffer_path slice_clk_trunk $trunk $points]

  # branches, levels, leaves under the pins, and the strip taps
  set taps {}
  foreach half {0 1} channel [list $west_x $east_x] {
    set branch [rcn_buffer_path slice_clk_branch$half $centre [list [list $channel $centre_y]]]
    foreach row {south north} level_y [list $south_y $north_y] {
      set level [rcn_buffer_path slice_clk_${row}$half $branch [list [list $channel $level_y]]]
      foreach entry [lrange [set $row] [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
        lassign $entry x pin_y iterm
        set name [[$iterm getInst] getName]
        set net [rcn_slice_clock_net slice_clk_$name]
        rcn_drive slice_clk_leaf_$name $x $level_y $level $net
        $iterm connect $net
      }
      if { $row eq "south" } {
        set tap [rcn_slice_clock_net clk_strip$half]
        rcn_drive clk_strip_tap$half $channel [expr { $level_y - 4.0 }] $level $tap
        lappend taps $tap
      }
    }
  }

  # the top's sinks to the nearer tap
  set moved {0 0}
  foreach iterm $sinks {
    lassign [rcn_pin_center $iterm] x y
    set half [expr { $x < $middle_x ? 0 : 1 }]
    $iterm disconnect
    $iterm connect [lindex $taps $half]
    lset moved $half [expr { [lindex $moved $half] + 1 }]
  }

  # wide spacing on the upper layers, and no repair on the trunk
  set rule [$block findNonDefaultRule clk_trunk]
  if { $rule eq "NULL" } {
    create_ndr -name clk_trunk -spacing $::env(SLICE_CLOCK_NDR)
  }
  set buffers 0
  foreach net [$block getNets] {
    if { [string match slice_clk_* [$net getName]] || [string match clk_port* [$net getName]] } {
      assign_ndr -ndr clk_trunk -net [$net getName]
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if { [string match slice_clk_* [$inst getName]] || [string match clk_port* [$inst getName]] || [string match clk_strip_tap* [$inst getName]] } {
      $inst setDoNotTouch 1
      incr buffers
    }
  }
  detailed_placement {*}$::rcn_legalize_args
  utl::info FLW 734 "clock trunk: $buffers buffers, $count trunk stages of [format %.1f [expr { $length / $count }]] um,\
    [lindex $moved 0] and [lindex $moved 1] top sinks on the west and east strip taps"
}

# After the tree builder, the top's registers are brought to the slices' registers by whole stages at the two
# strip taps. The slices' registers sit at the latest slice pin plus the middle of the view's clock-tree paths,
# at the slow and the fast corner alike.
proc rcn_trim_strip {} {
  set block [ord::get_db_block]
  proc view_insertion { corner kind } {
    set view [open $::env(SLICE_VIEWS)/rcn_slice_$corner.lib]
    set text [read $view]
    close $view
    if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $text -> value] } {
      utl::error FLW 732 "clock trunk: no ${kind}_clock_tree_path in the slice's $corner view"
    }
    return $value
  }
  # The view's clock-tree paths end at the gates and registers on port paths; the gates sit a stage ahead of
  # the registers, so the slice's own median register insertion (derated as sign-off does) is given instead.
  if { [info exists ::env(SLICE_CLOCK_INSERTION)] } {
    lassign $::env(SLICE_CLOCK_INSERTION) slow_insertion fast_insertion
  } else {
    set slow_insertion [expr { ([view_insertion slow min] + [view_insertion slow max]) / 2.0 }]
    set fast_insertion [expr { ([view_insertion fast min] + [view_insertion fast max]) / 2.0 }]
  }
  set slow_pins {}
  set fast_pins {}
  foreach iterm $::rcn_slice_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/$::env(RCN_CLOCK_PORT)]
    lappend slow_pins [rcn_arrival $pin]
    lappend fast_pins [get_property $pin arrival_min_rise]
  }
  # The placement estimate misses the trunk's extracted wires, which run apart from the logic at double spacing:
  # SLICE_CLOCK_ESTIMATE_OFFSET (ps, slow and fast) is subtracted from the estimated slice pins.
  set slow_offset 0.0
  set fast_offset 0.0
  if { [info exists ::env(SLICE_CLOCK_ESTIMATE_OFFSET)] } {
    lassign $::env(SLICE_CLOCK_ESTIMATE_OFFSET) slow_offset fast_offset
  }
  set slow_target [expr { [tcl::mathfunc::max {*}$slow_pins] - $slow_offset + $slow_insertion }]
  set fast_target [expr { [tcl::mathfunc::min {*}$fast_pins] - $fast_offset + $fast_insertion }]
  lassign [rcn_stage_delays] delay fast_delay
  set dbu [$block getDbUnitsPerMicron]
  # Each tap is trimmed to its own half of the strip. A half that is later than the slices by more than half a
  # stage first moves its tap one level up the trunk, to the input of its level buffer, and is trimmed from there.
  foreach half {0 1} {
    lassign [rcn_top_medians $half] slow_median fast_median
    if { $slow_median - $slow_target > $delay / 2.0 } {
      set tap [$block findInst clk_strip_tap$half]
      set level [$block findInst slice_clk_south${half}_0]
      set upper [[$level findITerm A] getNet]
      set lower [[$tap findITerm A] getNet]
      foreach object [list $upper $lower $tap] { $object setDoNotTouch 0 }
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $upper
      foreach object [list $upper $lower $tap] { $object setDoNotTouch 1 }
      estimate_parasitics -placement
      utl::info FLW 742 "clock trunk: strip $half registers' median [format %.1f $slow_median] ps slow against\
        [format %.1f $slow_target], tap moved to [$upper getName]"
      lassign [rcn_top_medians $half] slow_median fast_median
    }
    set count 0
    set best_error [expr { max(abs($slow_target - $slow_median), abs($fast_target - $fast_median)) }]
    for { set stages 1 } { $stages <= 6 } { incr stages } {
      set error [expr { max(abs($slow_target - $slow_median - $stages * $delay),
                            abs($fast_target - $fast_median - $stages * $fast_delay)) }]
      if { $error < $best_error } {
        set count $stages
        set best_error $error
      }
    }
    utl::info FLW 740 "clock trunk: slice pins [format %.1f [tcl::mathfunc::max {*}$slow_pins]] ps slow and\
      [format %.1f [tcl::mathfunc::min {*}$fast_pins]] ps fast, slices' registers at [format %.1f $slow_target] and\
      [format %.1f $fast_target], strip $half registers' median [format %.1f $slow_median] and\
      [format %.1f $fast_median], $count stages at its tap, [format %.1f $best_error] ps left"
    if { $count == 0 } {
      continue
    }
    set tap [$block findInst clk_strip_tap$half]
    set input [$tap findITerm A]
    set net [$input getNet]
    set feed $net
    $feed setDoNotTouch 0
    $tap setDoNotTouch 0
    lassign [$tap getLocation] x y
    $input disconnect
    for { set stage 0 } { $stage < $count } { incr stage } {
      set output [rcn_slice_clock_net clk_strip_trim${half}_net$stage]
      set trim [rcn_drive clk_strip_trim${half}_$stage [expr { double($x) / $dbu + 1.0 * $stage }] \
        [expr { double($y) / $dbu - 1.4 }] $net $output]
      $trim setDoNotTouch 1
      set net $output
    }
    $input connect $net
    $feed setDoNotTouch 1
    $tap setDoNotTouch 1
  }
  detailed_placement {*}$::rcn_legalize_args
  estimate_parasitics -placement
  foreach half {0 1} {
    lassign [rcn_top_medians $half] slow_median fast_median
    utl::info FLW 741 "clock trunk: strip $half registers' median after the trim [format %.1f $slow_median] ps slow,\
      [format %.1f $fast_median] ps fast"
  }
}

# The tree builder keeps the clock gates and the plain flops on trees of their own and balanced them
# coarsely (top run 10: gated flops 280 ps ahead at the fast corner). The earlier group is delayed in front
# of the topmost buffers that serve it alone, by whole stages, to meet the other group's median.
proc rcn_clock_path { iterm root } {
  set path {}
  set net [$iterm getNet]
  while { $net ne "NULL" && $net ne $root } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input NULL
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK" } {
        set input $candidate
        break
      }
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc rcn_balance_gated_flops {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $::env(RCN_CLOCK_PORT)] getNet]

  # each flop's path to the port, and the groups that every buffer serves
  set paths {}
  set serves {}
  set strip [rcn_strip_pins]
  foreach pin [concat [dict get $strip 0] [dict get $strip 1]] {
    set iterm [sta::sta_to_db_pin $pin]
    set path [rcn_clock_path $iterm $root]
    set group plain
    foreach inst $path {
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set group gated
      }
    }
    lappend paths [list $pin $group $path]
    foreach inst $path {
      dict set serves [$inst getName] $group 1
    }
  }

  # medians at both corners and exclusive entries of both groups
  foreach group {plain gated} {
    set late($group) {}
    set early_arrivals($group) {}
    set entries($group) {}
  }
  foreach entry $paths {
    lassign $entry pin group path
    set value [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if { $value ne "" && $value ne "INF" && $value ne "-INF" && $fast ne "" && $fast ne "INF" && $fast ne "-INF" } {
      lappend late($group) $value
      lappend early_arrivals($group) $fast
    }
    set top NULL
    foreach inst $path {
      if { [dict size [dict get $serves [$inst getName]]] == 1 } {
        set top $inst
      }
    }
    if { $top ne "NULL" && [lsearch -exact $entries($group) $top] < 0 } {
      lappend entries($group) $top
    }
  }
  foreach group {plain gated} {
    if { [llength $late($group)] == 0 } {
      utl::info FLW 736 "clock groups: no $group flops, nothing to balance"
      return
    }
    set sorted [lsort -real $late($group)]
    set slow_median($group) [lindex $sorted [expr { [llength $sorted] / 2 }]]
    set sorted [lsort -real $early_arrivals($group)]
    set fast_median($group) [lindex $sorted [expr { [llength $sorted] / 2 }]]
  }

  # stages that leave the smaller of the two corners' differences; positive counts delay the plain flops
  lassign [rcn_stage_delays] slow_delay fast_delay
  set slow_difference [expr { $slow_median(gated) - $slow_median(plain) }]
  set fast_difference [expr { $fast_median(gated) - $fast_median(plain) }]
  set best 0
  set best_error [expr { max(abs($slow_difference), abs($fast_difference)) }]
  for { set stages -30 } { $stages <= 30 } { incr stages } {
    set error [expr { max(abs($slow_difference - $stages * $slow_delay), abs($fast_difference - $stages * $fast_delay)) }]
    if { $error < $best_error } {
      set best $stages
      set best_error $error
    }
  }
  set early [expr { $best > 0 ? "plain" : "gated" }]
  set count [expr { abs($best) }]
  utl::info FLW 737 "clock groups: plain flops' median [format %.1f $slow_median(plain)] ps slow,\
    [format %.1f $fast_median(plain)] ps fast, gated [format %.1f $slow_median(gated)] and\
    [format %.1f $fast_median(gated)] ps, $count stages of [format %.1f $slow_delay] and [format %.1f $fast_delay] ps\
    in front of [llength $entries($early)] $early entries, [format %.1f $best_error] ps left"
  if { $count == 0 } {
    return
  }
  if { [llength $entries($early)] > 16 } {
    utl::error FLW 738 "clock groups: the $early flops have [llength $entries($early)] entries of their own"
  }

  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach inst $entries($early) {
    set input NULL
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK" } {
        set input $candidate
      }
    }
    lassign [$inst getLocation] x y
    set x [expr { double($x) / $dbu }]
    set y [expr { double($y) / $dbu }]
    set net [$input getNet]
    $input disconnect
    for { set stage 0 } { $stage < $count } { incr stage } {
      set output [rcn_slice_clock_net top_clk_${early}_${index}_net$stage]
      rcn_drive top_clk_${early}_${index}_$stage [expr { $x + 1.0 * $stage }] [expr { $y + 1.4 }] $net $output
      set net $output
    }
    $input connect $net
    incr index
  }
  detailed_placement {*}$::rcn_legalize_args
  estimate_parasitics -placement
}
