# Buffers that repair puts on wires over the slices can be 80 um from the nearest row.
set ::rcn_legalize_args {}
if { [info exists ::env(RCN_MAX_DISPLACEMENT)] } {
  set ::rcn_legalize_args [list -max_displacement $::env(RCN_MAX_DISPLACEMENT)]
}

source $::env(RCN_COMMON)/macro_clock.tcl
rcn_detach_macro_clocks

source $::env(RCN_COMMON)/clock_gate_split.tcl
rcn_split_clock_gates $::env(CLOCK_GATE_SINKS)

if { [info exists ::env(SLICE_CLOCK_TRUNK)] } {
  source $::env(SLICE_CLOCK_TRUNK)
  rcn_detach_slice_clocks
}
