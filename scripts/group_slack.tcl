proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set top [setting GROUP_TOP]
set netlists [setting GROUP_NETLISTS]
set spef [setting GROUP_SPEF]
set sdc [setting GROUP_SDC]
set corner [setting GROUP_CORNER slow]
set mode [setting GROUP_MODE func]
set extra_libs [setting GROUP_LIBS none]
set report_file [setting GROUP_REPORT]
# name pattern reserve_ps, one triple a group of endpoints
set groups [setting GROUP_ENDPOINTS]
# registers: paths that start at a register clock pin only; ports: every path
set starts [setting GROUP_FROM ports]

source [file join [file dirname [info script]] read_parasitics.tcl]

sta::set_thread_count 2
file mkdir [file dirname $report_file]

# one corner of the kit, with the macros' typical views
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${version}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib
if {$extra_libs ne "none"} {
  foreach library $extra_libs {
    read_liberty $library
  }
}

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
if {$spef ne "none"} {
  rcn_read_parasitics $spef [file rootname $report_file]
}

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set lines [list "$top corner $corner mode $mode, paths from $starts" "parasitics $spef"]
set failed 0
foreach {name pattern reserve} $groups {
  set endpoints {}
  foreach pin [get_pins -hierarchical $pattern] {
    if {[get_property $pin is_register_clock] || [get_property $pin direction] ne "input"} {
      continue
    }
    lappend endpoints $pin
  }
  if {[llength $endpoints] == 0} {
    incr failed
    lappend lines "FAIL $name: no endpoint matches $pattern"
    continue
  }
  if {$starts eq "registers"} {
    set paths [find_timing_paths -from [all_registers -clock_pins] -to $endpoints -path_delay max \
      -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    incr failed
    lappend lines "FAIL $name: no constrained path to [llength $endpoints] endpoints"
    continue
  }
  set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
  set ok [expr {$worst >= $reserve}]
  if {!$ok} {
    incr failed
  }
  lappend lines [format "%s %s: worst setup slack %.1f ps against a reserve of %s ps, %d endpoints" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $worst $reserve [llength $endpoints]]
  foreach path $paths {
    lappend lines [format "  %8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }
}
lappend lines "result: [expr {$failed ? "FAIL" : "PASS"}]"
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
