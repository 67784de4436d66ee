source $::env(RCN_COMMON)/macro_clock.tcl
rcn_detach_macro_clocks

source $::env(RCN_COMMON)/clock_gate_split.tcl
rcn_split_clock_gates $::env(CLOCK_GATE_SINKS)
