set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# slices
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rcn_slice" } {
    continue
  }
  if { ![regexp {^u_slice_([0-7])$} [$inst getName] -> index] } {
    utl::error FLW 611 "floorplan: unexpected slice instance [$inst getName]"
  }
  lassign [dict get $::slice_origin $index] x y
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  dict set slices $index $inst
}
if { [dict size $slices] != 8 } {
  utl::error FLW 612 "floorplan: found [dict size $slices] slices, expected 8"
}

# pins
# Every pin goes on a free track of its layer. Pins of one edge and layer
# keep the distance given to pin_track, in tracks.
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set used {}

proc pin_track { edge layer position step } {
  upvar 1 used used tech tech dbu dbu block block
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if { $edge eq "west" } {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set origin [expr { double($origin) / $dbu }]
  set pitch [expr { double($pitch) / $dbu }]
  set track [expr { round(($position - $origin) / $pitch) }]
  for { set tries 0 } { $tries < 1000 } { incr tries } {
    foreach candidate [list [expr { $track + $tries }] [expr { $track - $tries }]] {
      set free 1
      for { set near [expr { $candidate - $step + 1 }] } { $near < $candidate + $step } { incr near } {
        if { [dict exists $used $edge,$layer,$near] } {
          set free 0
          break
        }
      }
      if { $free } {
        dict set used $edge,$layer,$candidate 1
        return [expr { $origin + $candidate * $pitch }]
      }
    }
  }
  utl::error FLW 613 "floorplan: no free $layer track near $position um"
}

proc edge_pin { name layer edge position } {
  upvar 1 die_width die_width die_height die_height tech tech dbu dbu
  set routing [$tech findLayer $layer]
  set width [expr { double([$routing getWidth]) / $dbu }]
  set depth 0.4
  switch $edge {
    north { set location [list $position [expr { $die_height - $depth / 2 }]]; set size [list $width $depth] }
    south { set location [list $position [expr { $depth / 2 }]]; set size [list $width $depth] }
    west { set location [list [expr { $depth / 2 }] $position]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc bus_bits { names } {
  upvar 1 block block
  set bits {}
  foreach name $names {
    if { [$block findBTerm $name] ne "NULL" } {
      lappend bits $name
      continue
    }
    set index 0
    while { [$block findBTerm "$name\[$index\]"] ne "NULL" } {
      lappend bits "$name\[$index\]"
      incr index
    }
    if { $index == 0 } {
      utl::error FLW 614 "floorplan: no port $name"
    }
  }
  return $bits
}

# ingress, north edge above the column of the slice
# A north-row slice takes its ingress straight down on M5. The south-row slice
# of the same column gets M7 pins, so its wires cross the north row above the
# slice's own layers.
dict for {index inst} $slices {
  set layer [expr { $index < 4 ? "M5" : "M7" }]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match ingress_* $pin] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set port [string map [list ingress_ ingress${index}_] $pin]
    edge_pin $port $layer north [pin_track north $layer $x 2]
  }
}

# egress, south edge either side of the middle
set pitch_m5 [expr { double([[$tech findLayer M5] getPitch]) / $dbu }]
set step $::env(EGRESS_PIN_STEP)
set middle [expr { $die_width / 2 }]
set egress_names {valid ready addr opcode mask data}
set egress0 [bus_bits [lmap name $egress_names { string cat egress0_ $name }]]
set egress1 [bus_bits [lmap name $egress_names { string cat egress1_ $name }]]
set span [expr { [llength $egress0] * $step * $pitch_m5 }]
set x [expr { $middle - $span - $pitch_m5 }]
foreach port $egress0 {
  edge_pin $port M5 south [pin_track south M5 $x $step]
  set x [expr { $x + $step * $pitch_m5 }]
}
set x [expr { $middle + $pitch_m5 }]
foreach port $egress1 {
  edge_pin $port M5 south [pin_track south M5 $x $step]
  set x [expr { $x + $step * $pitch_m5 }]
}

# fence, south edge west of egress0
set step 4
set x [expr { $middle - $span - 8.0 }]
foreach port [bus_bits {fence_ack fence_req}] {
  edge_pin $port M5 south [pin_track south M5 $x $step]
  set x [expr { $x - $step * $pitch_m5 }]
}

# clock and reset, southwest corner
edge_pin clk M5 south [pin_track south M5 4.0 $step]
edge_pin rst_n M5 south [pin_track south M5 5.0 $step]

# register port, west edge beside the west end of the strip
set pitch_m4 [expr { double([[$tech findLayer M4] getPitch]) / $dbu }]
set y 4.0
foreach port [bus_bits {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}] {
  edge_pin $port M4 west [pin_track west M4 $y $step]
  set y [expr { $y + $step * $pitch_m4 }]
}

# scan
# The top's own chains and scan_en enter at the west end of the strip. Each
# slice's chains enter straight above (north row) or below (south row) the
# slice's own scan pins.
set scan_in [bus_bits scan_in]
set scan_out [bus_bits scan_out]
set y [expr { $y + 2.0 }]
foreach port [list scan_en {*}[lrange $scan_in 32 35] {*}[lrange $scan_out 32 35]] {
  edge_pin $port M4 west [pin_track west M4 $y $step]
  set y [expr { $y + $step * $pitch_m4 }]
}
dict for {index inst} $slices {
  set edge [expr { $index < 4 ? "north" : "south" }]
  set layer [expr { $index < 4 ? "M7" : "M5" }]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(scan_in|scan_out)\[([0-3])\]$} $pin -> name chain] } {
      continue
    }
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    edge_pin "$name\[[expr { 4 * $index + $chain }]\]" $layer $edge [pin_track $edge $layer $x 2]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 615 "floorplan: pins left unplaced: [lrange $unplaced 0 9]"
}
