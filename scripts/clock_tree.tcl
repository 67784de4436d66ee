proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set database [setting CLOCK_ODB]
set sdc [setting CLOCK_SDC]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
set report_file [setting CLOCK_REPORT]
set spef [setting CLOCK_SPEF none]
set blocks [setting CLOCK_BLOCKS none]
set max_insertion [setting CLOCK_MAX_INSERTION_PS 600]
set max_skew [setting CLOCK_MAX_SKEW_PS [expr {$blocks eq "none" ? 80 : 100}]]

set_thread_count 2
file mkdir [file dirname $report_file]
set lines {}
set failed 0

proc judge {ok name detail} {
  global lines failed
  if {!$ok} {
    incr failed
  }
  lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc figure {args} {
  global lines
  lappend lines [join $args " "]
}

# one corner of the kit, with the macros' typical views
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {L R SL} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${version}.lib.gz
  }
  lappend libraries $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
lappend libraries $library_dir/fakeram7_64x256.lib $library_dir/fakeregfile_64x64.lib
suppress_message STA 1212
foreach library [concat $libraries [setting CLOCK_LIBS { }]] {
  read_liberty $library
}

read_db $database
set level [[ord::get_db_block] getName]

# the SPEF's names are split at its own divider, which need not be the timer's
if {$spef ne "none"} {
  set stream [open $spef]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*NAME_MAP*" $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# constraints as sign-off reads them, after the tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef eq "none"} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  set ::env(CLOCK_WIRE_LAYER) M5
  source [file dirname [info script]]/../flow/common/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics $spef
}

figure level $level
figure database $database
figure corner $corner mode $mode
figure parasitics $parasitics

# An ICG whose SE is held at 1 passes no edge in OpenSTA, so shift mode would
# lose every register behind a gate. SE is set to 0 instead: the gate is open
# either way in that mode, and the tree is the same.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
if {[llength $gate_enables] > 0} {
  suppress_message STA 1521
  set_case_analysis 0 $gate_enables
}

# macros by the database
set macro_masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macro_masters [string map {\\ ""} [$instance getName]] [[$instance getMaster] getName]
  }
}

# slew limits the SDC sets, from the constraints as read
set written [file rootname $report_file].sdc
write_sdc -no_timestamp $written
set design_slew_limit none
set clock_slew_limits [dict create]
set stream [open $written]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> rest]} {
    continue
  }
  if {![regexp {^(?:-\S+\s+)*([0-9.eE+-]+)\s+(.*)$} $rest -> value objects]} {
    close $stream
    error "unread slew limit: $line"
  }
  if {[string match "*current_design*" $objects]} {
    set design_slew_limit $value
  } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)} $objects -> clock_names]} {
    if {[string match "*-data_path*" $rest]} {
      continue
    }
    foreach clock_name $clock_names {
      dict set clock_slew_limits $clock_name $value
    }
  }
}
close $stream

# the clock network, from each clock's sources through buffers, inverters and gates
set network [dict create]
set repeaters [dict create]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set frontier [get_property $clock_object sources]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      if {[get_property $driver is_port]} {
        set port_net [[[ord::get_db_block] findBTerm [get_full_name $driver]] getNet]
        set nets [get_nets -quiet [string map {\\ ""} [$port_net getName]]]
      } else {
        set nets [get_nets -quiet -of_objects $driver]
      }
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
          continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set instance [$load instance]
          if {$instance eq "NULL"} {
            continue
          }
          set cell [get_property $instance ref_name]
          set gate [string match {ICG*} $cell]
          if {[get_property $load is_clock] && !$gate} {
            dict set network [get_full_name $load] [list $clock sink $load]
            continue
          }
          dict set network [get_full_name $load] [list $clock tree $load]
          if {[string match {BUF*} $cell] || [string match {HB*} $cell] || [string match {*INV*} $cell]} {
            dict set repeaters [get_full_name $instance] 1
          }
          foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
            dict set network [get_full_name $output] [list $clock tree $output]
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
}
if {[dict size $network] == 0} {
  error "no clock reaches a pin"
}

# figures of each hardened block's own tree, from its own report
set block_reports [dict create]
if {$blocks ne "none"} {
  foreach entry $blocks {
    lassign [split $entry =] master path
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -line {^level (\S+)$} $text -> block_level] || $block_level ne $master} {
      error "$path is no clock report of $master"
    }
    if {![regexp -line {^corner (\S+) mode (\S+)$} $text -> block_corner block_mode]
        || $block_corner ne $corner || $block_mode ne $mode} {
      error "$path is not of corner $corner and mode $mode"
    }
    set clocks_found [regexp -all -inline -line {^insertion_late_ps (\S+) max (\S+) min (\S+)$} $text]
    set early_found [regexp -all -inline -line {^insertion_early_ps (\S+) max (\S+) min (\S+)$} $text]
    if {[llength $clocks_found] != 4 || [llength $early_found] != 4} {
      error "$path must give the insertion of exactly one clock"
    }
    dict set block_reports $master [list {*}[lrange $clocks_found 2 3] {*}[lrange $early_found 2 3] $path]
    figure block $master report $path clock [lindex $clocks_found 1] \
      [lindex [regexp -inline -line {^result \S+$} $text] 0]
  }
}

# slew at every pin, arrival at every sink
set sinks [dict create]
set unclocked {}
set unreported [dict create]
set worst_slew [dict create]
dict for {pin_name entry} $network {
  lassign $entry clock role pin
  set instance [$pin instance]
  set instance_name [get_full_name $instance]

  set slew [get_property $pin slew_max]
  if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
    dict set worst_slew $clock [list $slew $pin_name]
  }
  if {$role ne "sink"} {
    continue
  }

  set cell [get_property $instance ref_name]
  set edge [expr {[string match {DFFL*} $cell] || [string match {DLL*} $cell] ? "fall" : "rise"}]
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || abs($late) > 1e9 || ![string is double -strict $early] || abs($early) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set late [expr {$late - $edge_time}]
  set early [expr {$early - $edge_time}]

  if {![dict exists $macro_masters $instance_name]} {
    dict lappend sinks $clock [list $late $early [get_full_name $pin] register]
  } elseif {[dict exists $block_reports $cell]} {
    lassign [dict get $block_reports $cell] late_max late_min early_max early_min
    dict lappend sinks $clock [list [expr {$late + $late_max}] [expr {$early + $early_max}] "[get_full_name $pin] +block max" block]
    dict lappend sinks $clock [list [expr {$late + $late_min}] [expr {$early + $early_min}] "[get_full_name $pin] +block min" block]
    figure block_pin [get_full_name $pin] late [format %.1f $late] early [format %.1f $early]
  } elseif {[file exists $library_dir/$cell.lib]} {
    dict lappend sinks $clock [list $late $early [get_full_name $pin] macro]
  } else {
    dict set unreported $cell 1
    dict lappend sinks $clock [list $late $early [get_full_name $pin] macro]
  }
}

# judgement
judge [expr {[dict size $repeaters] > 0}] tree "[dict size $repeaters] buffers and inverters in the clock network"
judge [expr {[llength $unclocked] == 0}] arrival \
  "[llength $unclocked] sinks without a clock arrival[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"
judge [expr {[dict size $unreported] == 0}] blocks \
  "[dict size $unreported] hardened blocks without their own clock report[expr {[dict size $unreported] ? ": [dict keys $unreported]" : ""}]"

dict for {clock entries} $sinks {
  set by_late [lsort -real -index 0 $entries]
  set by_early [lsort -real -index 1 $entries]
  lassign [lindex $by_late end] late_max - late_max_pin
  lassign [lindex $by_late 0] late_min - late_min_pin
  lassign [lindex $by_early end] - early_max early_max_pin
  lassign [lindex $by_early 0] - early_min early_min_pin
  set counts [dict create register 0 macro 0 block 0]
  foreach entry $entries {
    dict incr counts [lindex $entry 3]
  }
  figure sinks $clock [llength $entries] registers [dict get $counts register] macros [dict get $counts macro] \
    block_bounds [dict get $counts block]
  figure insertion_late_ps $clock max [format %.1f $late_max] min [format %.1f $late_min]
  figure insertion_early_ps $clock max [format %.1f $early_max] min [format %.1f $early_min]
  figure latest $clock $late_max_pin
  figure earliest $clock $late_min_pin
  set skew [expr {$late_max - $late_min}]
  figure skew_ps $clock [format %.1f $skew]

  judge [expr {$late_max <= $max_insertion}] insertion/$clock \
    [format "%.1f ps (at most %s) at %s" $late_max $max_insertion $late_max_pin]
  judge [expr {$skew <= $max_skew}] skew/$clock \
    [format "%.1f ps (at most %s) from %s to %s" $skew $max_skew $late_min_pin $late_max_pin]
}

dict for {clock worst} $worst_slew {
  set limit $design_slew_limit
  if {[dict exists $clock_slew_limits $clock]} {
    set clock_limit [dict get $clock_slew_limits $clock]
    set limit [expr {$limit eq "none" ? $clock_limit : min($limit, $clock_limit)}]
  }
  figure slew_ps $clock [format %.1f [lindex $worst 0]] at [lindex $worst 1] limit $limit
  if {$limit ne "none"} {
    judge [expr {[lindex $worst 0] <= $limit}] slew/$clock \
      [format "%.1f ps (at most %s) at %s" [lindex $worst 0] $limit [lindex $worst 1]]
  }
}

if {[dict size $sinks] == 0} {
  judge 0 sinks "no clock reaches a register or macro"
}

# report, and every sink's arrival beside it
set stream [open [file rootname $report_file].sinks w]
puts $stream "clock\tlate_ps\tearly_ps\tkind\tpin"
dict for {clock entries} $sinks {
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    lassign $entry late early pin kind
    puts $stream [format "%s\t%.1f\t%.1f\t%s\t%s" $clock $late $early $kind $pin]
  }
}
close $stream
figure sinks_file [file rootname $report_file].sinks

lappend lines "result [expr {$failed ? "FAIL" : "PASS"}]"
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
