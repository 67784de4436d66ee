set block [ord::get_db_block]

# once the top is routed to the slice's abstract, every pin keeps its place
if {[info exists ::env(SLICE_PIN_POSITIONS)] && $::env(SLICE_PIN_POSITIONS) ne ""} {
  source $::env(SLICE_PIN_POSITIONS)
  return
}

# ingress on the north edge, every other port on the south edge
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name eq "clk"} continue
  if {[string match ingress_* $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south

# clock at the middle of the south edge, on the M5 track nearest the middle that no strap covers
set layer [[$block getTech] findLayer $::env(IO_PLACER_V)]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
set best ""
foreach x [[$block findTrackGrid $layer] getGridX] {
  set free 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free && ($best eq "" || abs($x - $middle) < abs($best - $middle))} {
    set best $x
  }
}
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -force_to_die_boundary \
  -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns [$die yMin]]]
