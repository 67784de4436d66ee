suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${::env(P)}_nldm_${version}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${::env(P)}_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $::env(DB)
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::env(CLOCK_WIRE_LAYER) M5
source $::env(RCN_ROOT)/flow/common/set_rc.tcl
estimate_parasitics -placement
report_checks -unconstrained -path_delay max > /dev/null
set list {}
foreach pin [get_pins -hierarchical */CLK] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF"} continue
  lappend list [list $a [get_full_name $pin] [get_property $pin slew_max_rise]]
}
set list [lsort -real -index 0 $list]
puts "earliest [lindex $list 0]"
puts "latest [lindex $list end]"
# histogram
foreach e $list { set b [expr {int([lindex $e 0]/10)*10}]; dict incr h $b }
foreach b [lsort -integer [dict keys $h]] { puts "bin $b [dict get $h $b]" }
proc trace {pin} {
  set p [get_pins $pin]
  while {1} {
    set net [get_nets -of_objects $p]
    set drv [get_pins -of_objects $net -filter "direction==output"]
    if {$drv eq ""} { puts "  port"; break }
    set cell [get_cells -of_objects $drv]
    puts [format "  %-50s %-26s arr %6.1f slew %5.1f fanout %d" [get_full_name $drv] [get_property $cell ref_name] [get_property $drv arrival_max_rise] [get_property $drv slew_max_rise] [llength [get_pins -of_objects $net -filter "direction==input"]]]
    set in [get_pins -of_objects $cell -filter "direction==input && (lib_pin_name==A || lib_pin_name==CLK)"]
    if {$in eq ""} break
    set p $in
  }
}
puts "path to latest"; trace [lindex $list end 1]
puts "path to earliest"; trace [lindex $list 0 1]
set worst [lindex [lsort -real -index 2 $list] end]
puts "worst slew $worst"; trace [lindex $worst 1]
