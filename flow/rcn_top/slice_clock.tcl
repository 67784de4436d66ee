# The tree builder put the slices' clock pins and the clock gates on one H-tree rooted over the slices,
# which reached the slices after 620 to 700 ps and the top's flops after 1150 ps. The slices are taken
# off the tree before CTS and fed afterwards by a trunk of their own from the clock port, along the
# strip and up the channels. The slices are then padded to one arrival, and the top's tree is delayed
# at its root until its flops meet the slices' own flops.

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

proc rcn_register_median {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]] } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value ne "" && $value ne "INF" && $value ne "-INF" } {
      lappend arrivals $value
    }
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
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
  foreach inst [list $a $b $c] {
    odb::dbInst_destroy $inst
  }
  foreach net [list $first $second $third] {
    odb::dbNet_destroy $net
  }
  return $delay
}

proc rcn_build_slice_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $::env(RCN_CLOCK_PORT)]
  set root [$port getNet]
  lassign [rcn_pin_center [lindex [$port getBPins] 0]] port_x port_y
  set trunk_y $::env(SLICE_CLOCK_TRUNK_Y)
  set step $::env(SLICE_CLOCK_STEP)

  # slice pins by row, and the channels between columns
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
  set south_top [[[lindex $south 0 2] getInst] getBBox]
  set north_bottom [[[lindex $north 0 2] getInst] getBBox]
  set row_gap_y [expr { ([$south_top yMax] + [$north_bottom yMin]) / 2.0 / $dbu }]

  # trunk along the strip, one buffer a step, from the port to the last column
  set east [lindex $south end 0]
  set trunk_nets {}
  set trunk_x {}
  set input $root
  set x $port_x
  set index 0
  while { $x <= $east + $step } {
    set output [rcn_slice_clock_net slice_clk_trunk_net$index]
    rcn_drive slice_clk_trunk_$index [expr { max($x, 2.0) }] [expr { $index == 0 ? $port_y + 2.0 : $trunk_y }] $input $output
    lappend trunk_nets $output
    lappend trunk_x $x
    set input $output
    set x [expr { $x + $step }]
    incr index
  }

  # the trunk net that passes x
  proc trunk_at { x trunk_x trunk_nets } {
    set best 0
    foreach position $trunk_x net $trunk_nets {
      if { $position <= $x } {
        set best $net
      }
    }
    return $best
  }

  # south row: a leaf below each pin
  set leaves {}
  foreach entry $south {
    lassign $entry x y iterm
    set net [rcn_slice_clock_net slice_clk_[[$iterm getInst] getName]]
    set leaf [rcn_drive slice_clk_leaf_[[$iterm getInst] getName] $x [expr { $y - 4.0 }] \
      [trunk_at $x $trunk_x $trunk_nets] $net]
    $iterm connect $net
    lappend leaves [list $leaf $iterm $x [expr { $y - 4.0 }]]
  }

  # north row: a riser up the channel between each pair of columns, then a leaf below each pin
  for { set pair 0 } { $pair < [llength $north] } { incr pair 2 } {
    set left [lindex $north $pair]
    set right [lindex $north [expr { $pair + 1 }]]
    set left_inst [[lindex $left 2] getInst]
    set right_inst [[lindex $right 2] getInst]
    set channel_x [expr { ([[$left_inst getBBox] xMax] + [[$right_inst getBBox] xMin]) / 2.0 / $dbu }]
    set input [trunk_at $channel_x $trunk_x $trunk_nets]
    set y $trunk_y
    set riser 0
    while { $y + $step < $row_gap_y } {
      set y [expr { $y + $step }]
      set output [rcn_slice_clock_net slice_clk_riser${pair}_net$riser]
      rcn_drive slice_clk_riser${pair}_$riser $channel_x $y $input $output
      set input $output
      incr riser
    }
    set output [rcn_slice_clock_net slice_clk_riser${pair}_net$riser]
    rcn_drive slice_clk_riser${pair}_$riser $channel_x $row_gap_y $input $output
    foreach entry [list $left $right] {
      lassign $entry x pin_y iterm
      set net [rcn_slice_clock_net slice_clk_[[$iterm getInst] getName]]
      set leaf [rcn_drive slice_clk_leaf_[[$iterm getInst] getName] $x $row_gap_y $output $net]
      $iterm connect $net
      lappend leaves [list $leaf $iterm $x $row_gap_y]
    }
  }

  detailed_placement
  estimate_parasitics -placement

  # pad every slice to the latest one
  set latest 0
  foreach entry $leaves {
    set latest [expr { max($latest, [rcn_arrival [get_pins [[[lindex $entry 1] getInst] getName]/clk]]) }]
  }
  set delay [rcn_stage_delay]
  set before {}
  foreach entry $leaves {
    lappend before [format %.1f [rcn_arrival [get_pins [[[lindex $entry 1] getInst] getName]/clk]]]
  }
  utl::info FLW 734 "slice clocks: trunk alone reaches the slice pins at $before ps, latest [format %.1f $latest]"
  foreach entry $leaves {
    lassign $entry leaf iterm x y
    set name [[$iterm getInst] getName]
    set arrival [rcn_arrival [get_pins $name/clk]]
    set count [expr { int(($latest - $arrival) / $delay + 0.5) }]
    set input [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    for { set index 0 } { $index < $count } { incr index } {
      set output [rcn_slice_clock_net slice_clk_pad_${name}_net$index]
      rcn_drive slice_clk_pad_${name}_$index [expr { $x + 1.0 * $index }] [expr { $y - 2.0 }] $input $output
      set input $output
    }
    [$leaf findITerm A] connect $input
  }
  detailed_placement
  estimate_parasitics -placement

  # the top's flops meet the slices' own flops, the view's insertion after the slice pins
  set slices {}
  foreach entry $leaves {
    lappend slices [rcn_arrival [get_pins [[[lindex $entry 1] getInst] getName]/clk]]
  }
  set slice_arrival [expr { [tcl::mathfunc::max {*}$slices] }]
  set view [open $::env(SLICE_VIEWS)/rcn_slice_slow.lib]
  set text [read $view]
  close $view
  if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion] } {
    utl::error FLW 732 "slice clocks: no max_clock_tree_path in the slice's slow view"
  }
  set target [expr { $slice_arrival + $insertion }]
  set median [rcn_register_median]
  set count [expr { int(($target - $median) / $delay + 0.5) }]
  set trunk_first [$block findInst slice_clk_trunk_0]
  if { $count > 0 } {
    # everything on the port's net but the trunk waits behind the chain
    [$trunk_first findITerm A] disconnect
    rcn_delay_chain top_clk_delay $root $count [expr { $port_x + 4.0 }] [expr { $port_y + 6.0 }]
    [$trunk_first findITerm A] connect $root
  } elseif { $count < 0 } {
    # the top's tree is the later one, so the trunk waits instead
    set input [[$trunk_first findITerm A] getNet]
    [$trunk_first findITerm A] disconnect
    for { set index 0 } { $index < -$count } { incr index } {
      set output [rcn_slice_clock_net slice_clk_wait_net$index]
      rcn_drive slice_clk_wait_$index [expr { $port_x + 1.0 * $index }] [expr { $port_y + 4.0 }] $input $output
      set input $output
    }
    [$trunk_first findITerm A] connect $input
  }
  detailed_placement
  estimate_parasitics -placement
  set slices {}
  foreach entry $leaves {
    lappend slices [format %.1f [rcn_arrival [get_pins [[[lindex $entry 1] getInst] getName]/clk]]]
  }
  set target [expr { [tcl::mathfunc::max {*}$slices] + $insertion }]
  utl::info FLW 733 "slice clocks: slice pins at $slices ps, view insertion [format %.1f $insertion],\
    top flops' median [format %.1f [rcn_register_median]] against [format %.1f $target] ps,\
    $count stages of [format %.1f $delay] ps at the root (negative: ahead of the trunk)"
}
