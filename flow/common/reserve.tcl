# The change orders' registers are repaired to their reserve on top of the clock's own setup uncertainty,
# since repair otherwise stops at zero slack and the reserve was only won back by ECO rounds.
proc rcn_reserve {} {
  if { ![info exists ::env(RESERVE_REGISTERS)] } {
    return
  }
  lassign $::env(RESERVE_REGISTERS) pattern margin
  set pins [get_pins -hierarchical $pattern/CLK]
  if { [llength $pins] == 0 } {
    utl::error FLW 760 "reserve: no clock pins match $pattern"
  }
  set_clock_uncertainty -setup [expr { $::env(SETUP_UNCERTAINTY) + $margin }] $pins
  utl::info FLW 761 "reserve: [llength $pins] clock pins of $pattern repaired to $margin ps more setup slack"
}
