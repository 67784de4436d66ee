set corner $::env(TRUNK_CORNER)
set process [dict get {slow SS fast FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${version}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $::env(TRUNK_SLICE_VIEWS)/rcn_slice_${corner}.lib
read_db $::env(TRUNK_DB)
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
if {$::env(TRUNK_PARASITICS) eq "placement"} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  set ::env(CLOCK_WIRE_LAYER) M5
  set ::env(CLOCK_WIRE_RC) $::env(TRUNK_CLOCK_WIRE_RC)
  source $::env(RCN_ROOT)/flow/common/set_rc.tcl
  estimate_parasitics -placement
} elseif {$::env(TRUNK_PARASITICS) eq "grt"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_routing_layers -signal M2-M7 -clock $::env(TRUNK_LAYERS)
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $::env(TRUNK_PARASITICS)
}
report_checks -unconstrained -path_delay max > /dev/null
set arrivals {}
foreach pin [get_pins u_slice_*/clk] {
  set a [get_property $pin arrival_max_rise]
  set s [get_property $pin slew_max_rise]
  lappend arrivals $a
  puts [format "pin %-14s arrival %6.1f slew %5.1f" [get_full_name $pin] $a $s]
}
puts [format "%s %s max %.1f min %.1f spread %.1f" $corner $::env(TRUNK_PARASITICS) [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
set worst 0
foreach pin [get_pins -hierarchical */Y] {
  set s [get_property $pin slew_max_rise]
  if {$s > $worst} { set worst $s; set wp [get_full_name $pin] }
}
puts "worst buffer output slew $worst at $wp"
foreach pin [get_pins -hierarchical */A] {
  puts [format "stage %-22s %6.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
