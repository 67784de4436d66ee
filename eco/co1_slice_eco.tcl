source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(RCN_COMMON)/eco_route.tcl

read_db $::env(ECO_BASE_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set pins_before [rcn_net_pins $block]
set cells_before [rcn_cell_states $block]
set eco_dir $::env(ECO_WORK_DIR)
file mkdir $eco_dir

# patch commands
proc co1_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc co1_supplies {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
}

proc co1_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  co1_supplies $inst
}

# a spare keeps its place; a spare flop takes the name of the register that it becomes
proc co1_spare {spare name} {
  set inst [[ord::get_db_block] findInst $spare]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && $net ne "NULL"} {
      set touch [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $touch
    }
  }
  if {$name ne ""} {
    $inst rename $name
  }
}

proc co1_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "patch: no instance $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 971 "patch: no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The net that the port leaves keeps the port's name and would be written as a second driver of the port
# (the tie cell of egress_opcode[3]), so it is renamed.
proc co1_port {port net_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect [$block findNet $net_name]
  if {$old ne "NULL" && [$old getName] eq $port} {
    $old rename $::env(ECO_PREFIX)_left_$port
  }
}

# A second round (ECO_PATCH = 0) takes the ECO's own routed layout and its extraction, and repairs timing only.
set patch [expr {![info exists ::env(ECO_PATCH)] || $::env(ECO_PATCH)}]
if {$patch} {
  # connectivity and places of the routed base
  set dump [open $eco_dir/base.dump w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $dump "I [$inst getName] [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $dump "P [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $dump "B [$bterm getName] [$bterm getIoType] [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $dump "N [$net getName] [$net getSigType] [$net isDoNotTouch]"
  }
  close $dump

  # the patched netlist and its guide, flat, and the patch between the database and them
  foreach {name netlist} [list synth $::env(ECO_SYNTH_NETLIST) guide $::env(ECO_GUIDE_NETLIST)] {
    set script [open $eco_dir/$name.ys w]
    foreach lib $::env(LIB_FILES) {
      puts $script "read_liberty -lib -ignore_miss_func $lib"
    }
    puts $script "read_verilog $netlist"
    puts $script "hierarchy -top $::env(DESIGN_NAME)"
    puts $script "setattr -mod -unset keep_hierarchy *"
    puts $script "flatten"
    puts $script "write_json $eco_dir/$name.json"
    close $script
    exec yosys -q -s $eco_dir/$name.ys >& $eco_dir/$name.log
  }
  exec python3 $::env(ECO_SCRIPTS)/eco_patch.py --liberty {*}$::env(LIB_FILES) --base $eco_dir/base.dump \
    --synth $eco_dir/synth.json --guide $eco_dir/guide.json --top $::env(DESIGN_NAME) --prefix $::env(ECO_PREFIX) \
    --work $eco_dir --attempts $::env(ECO_ATTEMPTS) {*}$::env(ECO_PATCH_ARGS) \
    --substitution-cells $::env(ECO_SUBSTITUTION_CELLS) --spare-reach $::env(ECO_SPARE_REACH) \
    --tcl $eco_dir/patch.tcl --report $::env(REPORTS_DIR)/6_0_eco_patch.txt \
    --chains $::env(REPORTS_DIR)/6_0_eco_scan_chains.txt --renames $eco_dir/renames.tcl >@ stdout 2>@ stderr
}

global_route -start_incremental
if {$patch} {
  source $eco_dir/patch.tcl
}

# new and resized cells are legalized with every other cell locked
proc co1_legalize {cells_before} {
  set block [ord::get_db_block]
  set cells_edited [rcn_cell_states $block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [dict get $cells_edited $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The new nets have no extracted wire, so each gets the wire capacitance of its half perimeter at the flow's
# signal estimate, since without it every new path reads fast.
proc co1_wire_loads {} {
  set block [ord::get_db_block]
  set per_um [expr {1.73323E-01 * $::env(SIGNAL_WIRE_SCALE)}]
  set nets 0
  foreach net [$block getNets] {
    if {![string match $::env(ECO_PREFIX)_* [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [rcn_iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    set_load [expr {$length * $per_um}] [get_nets [$net getName]]
    incr nets
  }
  utl::info FLW 974 "wire loads estimated on $nets new nets"
}

co1_legalize $cells_before

# timing on sign-off's extraction of the base
foreach {corner file} {slow SS fast FF} {
  set spef $::env(ECO_SPEF_DIR)/$file.spef
  if {![file exists $spef]} {
    utl::error FLW 972 "no sign-off parasitics at $spef"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
if {$patch} {
  co1_wire_loads
}
rcn_report "before repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}

# The patch's new nets are buffered and their drivers sized, then setup and hold are repaired. The base's
# cells may be sized too, and a cell that grows is legalized again.
repair_design -verbose
rcn_report "design repaired"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
rcn_report "setup repaired"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
rcn_report "hold repaired"

# Repair can leave a register whose only path is a port's (RSZ-0064): it gets hold buffers of the base's kind in
# front of its data pin, one a round, while setup keeps the margin.
set hold_index 0
foreach inst [$block getInsts] {
  if {[regexp "^$::env(ECO_PREFIX)_hold_(\\d+)\$" [$inst getName] -> number]} {
    set hold_index [expr {max($hold_index, $number + 1)}]
  }
}
set hold_first $hold_index
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 2 * $::env(ECO_SETUP_MARGIN)} {
      continue
    }
    set cells [get_cells -quiet -of_objects $pin]
    if {$cells eq ""} {
      continue
    }
    set box [[sta::sta_to_db_inst $cells] getBBox]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $::env(ECO_PREFIX)_hold_$hold_index -net_name $::env(ECO_PREFIX)_hold_net_$hold_index
    incr hold_index
    incr added
  }
  if {$added == 0} {
    break
  }
}
rcn_report "[expr {$hold_index - $hold_first}] hold buffers added by hand"
co1_legalize $cells_before
if {$patch} {
  co1_wire_loads
}
rcn_report "legalized"
report_checks -path_delay max -format end -group_path_count 30
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay min -format end -group_path_count 10

set cells_after [rcn_cell_states $block]
set moved_cells [dict create]
set added 0
set moved 0
set resized 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    dict set moved_cells $name 1
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} {
    incr moved
    dict set moved_cells $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  }
}
set pins_after [rcn_net_pins $block]
set routes [open $eco_dir/nets.txt w]
set rerouted 0
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [llength $pins] > 1} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $routes $name
    incr rerouted
  }
}
close $routes
utl::info FLW 973 "cells added: $added, moved: $moved, resized: $resized; nets to route again: $rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
