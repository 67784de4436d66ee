# top's own scan chains
# The shared stitch script numbers its chains from scan_in[0], which the
# slices own at the top. The top's ports trade names with those bits while it
# runs, so that its chains land on scan_in and scan_out bits 32 to 35.
proc trade_port_names {} {
  set block [ord::get_db_block]
  for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
    set top_chain [expr { $::env(SCAN_FIRST_CHAIN) + $chain }]
    foreach port [list $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT)] {
      set slice_bit [$block findBTerm "$port\[$chain\]"]
      set top_bit [$block findBTerm "$port\[$top_chain\]"]
      $slice_bit rename "$port.trade"
      $top_bit rename "$port\[$chain\]"
      $slice_bit rename "$port\[$top_chain\]"
    }
  }
}
trade_port_names
source $::env(RCN_COMMON)/scan_stitch.tcl
trade_port_names

# spare cells beside the arbiters
source $::env(RCN_COMMON)/spare_cells.tcl
