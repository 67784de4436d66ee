proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# edge of the unrotated master that holds its signal pins, and their routing layer
proc master_pin_edge {master} {
  set left 0
  set right 0
  set bottom 0
  set top 0
  set layer ""
  set width [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0} { incr left }
        if {[$box xMax] == $width} { incr right }
        if {[$box yMin] == 0} { incr bottom }
        if {[$box yMax] == $height} { incr top }
      }
    }
  }
  set counts [list left $left right $right bottom $bottom top $top]
  set edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  return [list $edge $layer]
}

# the placed edge of a macro's pins: east, west, north or south
proc pin_side {inst} {
  lassign [master_pin_edge [$inst getMaster]] edge
  set orient [$inst getOrient]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  switch $edge {
    left { return [expr {$flip_x ? "east" : "west"}] }
    right { return [expr {$flip_x ? "west" : "east"}] }
    bottom { return [expr {$flip_y ? "north" : "south"}] }
    top { return [expr {$flip_y ? "south" : "north"}] }
  }
}

proc keepout_left {facing} {
  return [expr {$facing eq "west" ? $::env(MACRO_PIN_KEEPOUT) : $::env(MACRO_SIDE_KEEPOUT)}]
}

proc keepout_right {facing} {
  return [expr {$facing eq "east" ? $::env(MACRO_PIN_KEEPOUT) : $::env(MACRO_SIDE_KEEPOUT)}]
}

# place a macro with its lower left corner at x y and its pins facing east or west;
# y is rounded down to the pin layer's track grid so the pins sit on tracks
proc place_facing {inst x y facing} {
  lassign [master_pin_edge [$inst getMaster]] edge layer_name
  if {$edge ni {left right}} {
    utl::error FLW 903 "[$inst getName]: pins on the $edge edge, expected left or right"
  }
  set orient [expr {($edge eq "left") == ($facing eq "west") ? "R0" : "MY"}]

  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  set y_dbu [ord::microns_to_dbu $y]
  set y_dbu [expr {$y_dbu - (($y_dbu % $pitch) + $pitch) % $pitch}]

  place_macro -macro_name [$inst getName] -location [list $x [ord::dbu_to_microns $y_dbu]] \
    -orientation $orient -exact
}

# keep-out of MACRO_SIDE_KEEPOUT all round (the halo; rows are cut there too) and MACRO_PIN_KEEPOUT on the pin
# side, where a soft blockage keeps the global placer out but leaves room for the hold buffers that the macro
# inputs need later; odb stores a halo as a rectangle, so it can't hold a wider side on the left than the right
proc add_keepout {inst} {
  set pin $::env(MACRO_PIN_KEEPOUT)
  set side $::env(MACRO_SIDE_KEEPOUT)
  set side_dbu [ord::microns_to_dbu $side]
  odb::dbBox_create $inst $side_dbu $side_dbu $side_dbu $side_dbu

  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  switch [pin_side $inst] {
    east { set band [list [expr {$ux + $side}] [expr {$ly - $side}] [expr {$ux + $pin}] [expr {$uy + $side}]] }
    west { set band [list [expr {$lx - $pin}] [expr {$ly - $side}] [expr {$lx - $side}] [expr {$uy + $side}]] }
    north { set band [list [expr {$lx - $side}] [expr {$uy + $side}] [expr {$ux + $side}] [expr {$uy + $pin}]] }
    south { set band [list [expr {$lx - $side}] [expr {$ly - $pin}] [expr {$ux + $side}] [expr {$ly - $side}]] }
  }
  create_blockage -region $band -soft
}
