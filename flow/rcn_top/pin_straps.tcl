# The floorplan places the north edge's M7 pins before the grid exists, and in run 18 some of them stood
# within spacing of the VDD and VSS straps' ends (129 M7 spacing and end-of-line markers at y 474.4 um
# in its sign-off run). After the grid is built, every M7 pin at the north edge that comes within
# CLEARANCE of a supply strap moves to the nearest free track clear of all straps, keeping the
# two-track distance between pins that the floorplan keeps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer [$tech findLayer M7]
set clearance [expr { round(0.3 * $dbu) }]
set die [$block getDieArea]
set edge_y [$die yMax]

# supply straps on M7 that reach near the north edge
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne $layer || [$box isVia] } {
        continue
      }
      if { [$box yMax] > $edge_y - round(3.0 * $dbu) } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if { [llength $straps] == 0 } {
  utl::error FLW 627 "pin straps: no M7 supply straps at the north edge"
}

# the pins on M7 at the north edge
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count pitch
set pins {}
set used {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] ne $layer || [$box yMax] < $edge_y } {
        continue
      }
      set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set track [expr { round(double($center - $origin) / $pitch) }]
      dict set used $track 1
      lappend pins [list $bterm $track [expr { [$box xMax] - [$box xMin] }] [expr { [$box yMax] - [$box yMin] }]]
    }
  }
}

proc rcn_track_blocked { track width } {
  upvar 1 straps straps origin origin pitch pitch clearance clearance
  set center [expr { $origin + $track * $pitch }]
  set low [expr { $center - $width / 2 - $clearance }]
  set high [expr { $center + $width / 2 + $clearance }]
  foreach strap $straps {
    lassign $strap xmin xmax
    if { $high > $xmin && $low < $xmax } {
      return 1
    }
  }
  return 0
}

set moved 0
foreach entry $pins {
  lassign $entry bterm track width depth
  if { ![rcn_track_blocked $track $width] } {
    continue
  }
  dict unset used $track
  set found ""
  for { set tries 1 } { $tries < 2000 && $found eq "" } { incr tries } {
    foreach candidate [list [expr { $track + $tries }] [expr { $track - $tries }]] {
      if { $candidate < 0 || $candidate >= $count } {
        continue
      }
      if { [dict exists $used [expr { $candidate - 1 }]] || [dict exists $used $candidate]
           || [dict exists $used [expr { $candidate + 1 }]] } {
        continue
      }
      if { [rcn_track_blocked $candidate $width] } {
        continue
      }
      set found $candidate
      break
    }
  }
  if { $found eq "" } {
    utl::error FLW 628 "pin straps: no free M7 track near [$bterm getName]"
  }
  dict set used $found 1
  set x [expr { double($origin + $found * $pitch) / $dbu }]
  set y [expr { double($edge_y) / $dbu - double($depth) / $dbu / 2 }]
  place_pin -pin_name [$bterm getName] -layer M7 -location [list $x $y] \
    -pin_size [list [expr { double($width) / $dbu }] [expr { double($depth) / $dbu }]]
  incr moved
}
utl::info FLW 629 "pin straps: $moved of [llength $pins] M7 pins at the north edge moved clear of [llength $straps] supply straps"
