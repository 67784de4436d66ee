proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc [setting FLAT_SDC flow/rcn_top/rcn_top_$mode.sdc]
set report_file [setting FLAT_REPORT]
set no_spef [setting FLAT_NO_SPEF 0]
set min_slack [setting FLAT_MIN_SLACK_PS 0]
set path_count [setting FLAT_PATHS 10]

# parasitics are required, unless this is a trial
if {$no_spef} {
  set top_spef none
  set slice_spef none
} else {
  set top_spef [setting FLAT_TOP_SPEF]
  set slice_spef [setting FLAT_SLICE_SPEF]
  foreach spef [list $top_spef $slice_spef] {
    if {![file readable $spef]} {
      error "no parasitics at $spef; set FLAT_NO_SPEF=1 for a trial without them"
    }
  }
}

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
  # The kit's clock gates pass an edge only when "ENA + !ENA * SE" holds, which the timer takes as a condition,
  # so with scan_en held at 1 every register behind a gate would lose its clock. A copy without it is read.
  set source $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  set stream [open $source]
  set text [read $stream]
  close $stream
  set removed [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$removed == 0} {
    error "no clock-gate condition found in $source"
  }
  set copy [file dirname $report_file]/[file tail $source]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib

# the slice is linked as its netlist, never as its timing view
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rcn_top

set slices [get_cells -filter "ref_name == rcn_slice" *]
if {[llength $slices] == 0} {
  error "$top_netlist has no instance of rcn_slice"
}

if {$top_spef ne "none"} {
  rcn_read_parasitics $top_spef [file rootname $report_file]
  foreach slice $slices {
    rcn_read_parasitics $slice_spef [file rootname $report_file] -path [get_full_name $slice]
  }
}

# constraints as sign-off reads them, after the tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The slice's own SDC doubles the derate on its typical-only macros, and the
# top's SDC does not know them, so it is repeated here.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

set lines [list "flat rcn_top with [llength $slices] slices" "corner $corner mode $mode" \
  "parasitics top $top_spef slice $slice_spef"]
sta::redirect_string_begin
report_parasitic_annotation
foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
  lappend lines "parasitics: [string trim $line]"
}
set failed 0

# A driver without parasitics is allowed only where its net has no load (spare cells, clock loads, unread
# inputs, a buffer left without load); anywhere else the wire delay would be missing, and the check fails.
set loaded_unannotated {}
if {$top_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set unloaded 0
  foreach line [lrange [split [string trim $unannotated] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {[llength $object] > 0} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      # a top-level port's net has the port's name
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set loads {}
    if {[llength $net] > 0 && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
      incr unloaded
    } else {
      lappend loaded_unannotated $name
    }
  }
  lappend lines "parasitics: $unloaded unannotated drivers have no load"
  if {[llength $loaded_unannotated] > 0} {
    incr failed
    lappend lines "FAIL parasitics: [llength $loaded_unannotated] drivers with loads have no parasitics, e.g.\
      [lrange $loaded_unannotated 0 4]"
  } else {
    lappend lines "PASS parasitics: every driver with a load is annotated"
  }
}
# every register clocked
set unclocked {}
foreach pin [get_pins -hierarchical */CLK] {
  # spare flops stand with their clock tied or open
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    continue
  }
  if {[llength $drivers] > 0 && [string match TIE* [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  incr failed
  lappend lines "FAIL clocks: [llength $unclocked] register clock pins have no clock, e.g. [lrange $unclocked 0 4]"
} else {
  lappend lines "PASS clocks: every register clock pin has a clock"
}
set details [file rootname $report_file].rpt
sta::set_report_path_format full_clock_expanded
sta::redirect_file_begin $details

# worst slack overall and through the slice pins
# Setup and hold come from one search each, because a search through pins
# repeats the search of the whole design.
set slice_pins [get_pins -of_objects $slices]
foreach scope {all slice_pins} {
  if {$scope eq "all"} {
    set found [find_timing_paths -path_delay min_max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  } else {
    set found [find_timing_paths -through $slice_pins -path_delay min_max -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
  }
  foreach {kind delay} {setup max hold min} {
    set paths {}
    foreach path $found {
      if {[$path min_max] eq $delay} {
        lappend paths $path
      }
    }
    if {[llength $paths] == 0} {
      incr failed
      lappend lines "FAIL $kind/$scope: no constrained path"
      continue
    }
    set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
    set ok [expr {$worst >= $min_slack}]
    if {!$ok} {
      incr failed
    }
    lappend lines [format "%s %s/%s: worst %.1f ps (at least %s)" [expr {$ok ? "PASS" : "FAIL"}] $kind $scope $worst $min_slack]
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
      lappend lines [format "  %8.1f  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
    sta::report_path_ends [lrange $paths 0 2]
  }
}
sta::redirect_file_end

lappend lines "details $details"
lappend lines "result [expr {$failed ? "FAIL" : "PASS"}]"
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$failed} {
  exit 1
}
