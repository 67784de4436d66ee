source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock estimate (51 ohm/um) is for thin layers; the tree is routed on the top layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
# A level may give the clock wires' resistance and capacitance per um (kohm, fF) from its own extraction.
if { [info exists ::env(CLOCK_WIRE_RC)] && [llength $::env(CLOCK_WIRE_RC)] == 2 } {
  set_wire_rc -clock -resistance [lindex $::env(CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(CLOCK_WIRE_RC) 1]
}

# signal estimate scaled to the routed length
if { [info exists ::env(SIGNAL_WIRE_SCALE)] } {
  set_wire_rc -signal -resistance [expr { 3.23151E-02 * $::env(SIGNAL_WIRE_SCALE) }] \
    -capacitance [expr { 1.73323E-01 * $::env(SIGNAL_WIRE_SCALE) }]
}
