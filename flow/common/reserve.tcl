# The change orders' registers are repaired to their reserve on top of the clock's own setup uncertainty,
# since repair otherwise stops at zero slack and the reserve was only won back by ECO rounds.
proc rcn_reserve {} {
  if { ![info exists ::env(RESERVE_REGISTERS)] } {
    rcn_hold_reserve
    return
  }
  lassign $::env(RESERVE_REGISTERS) pattern margin
  set pins [get_pins -hierarchical $pattern/CLK]
  if { [llength $pins] == 0 } {
    utl::error FLW 760 "reserve: no clock pins match $pattern"
  }
  set_clock_uncertainty -setup [expr { $::env(SETUP_UNCERTAINTY) + $margin }] $pins
  utl::info FLW 761 "reserve: [llength $pins] clock pins of $pattern repaired to $margin ps more setup slack"
  rcn_hold_reserve
}

# Hold at the registers that capture a slice's outputs is repaired with a margin for the views' difference
# from flat timing: the views carry no on-chip variation of the slice's own paths.
proc rcn_hold_reserve {} {
  if { ![info exists ::env(HOLD_RESERVE_REGISTERS)] } {
    return
  }
  lassign $::env(HOLD_RESERVE_REGISTERS) pattern margin
  set pins [get_pins -hierarchical $pattern/CLK]
  if { [llength $pins] == 0 } {
    utl::error FLW 762 "hold reserve: no clock pins match $pattern"
  }
  set_clock_uncertainty -hold [expr { $::env(HOLD_UNCERTAINTY) + $margin }] $pins
  utl::info FLW 763 "hold reserve: [llength $pins] clock pins of $pattern repaired to $margin ps more hold slack"
}
