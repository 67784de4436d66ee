# Buffers that repair puts on wires over the slices can be 80 um from the nearest row.
set ::rcn_legalize_args {}
if { [info exists ::env(RCN_MAX_DISPLACEMENT)] } {
  set ::rcn_legalize_args [list -max_displacement $::env(RCN_MAX_DISPLACEMENT)]
}

# the placed top has no SLVT masters, which the clock cells use
if { [info exists ::env(SLICE_CLOCK_LEF)] && [[ord::get_db] findMaster $::env(SLICE_CLOCK_BUFFER)] eq "NULL" } {
  read_lef -library $::env(SLICE_CLOCK_LEF)
}

source $::env(RCN_COMMON)/macro_clock.tcl
rcn_detach_macro_clocks

source $::env(RCN_COMMON)/clock_gate_split.tcl
rcn_split_clock_gates $::env(CLOCK_GATE_SINKS)
if { [info exists ::env(CLOCK_GATE_BUFFER)] } {
  rcn_gate_leaves $::env(CLOCK_GATE_CELL) $::env(CLOCK_GATE_BUFFER)
}

if { [info exists ::env(SLICE_CLOCK_TRUNK)] } {
  source $::env(SLICE_CLOCK_TRUNK)
  rcn_detach_slice_clocks
  rcn_build_clock_trunk
}
