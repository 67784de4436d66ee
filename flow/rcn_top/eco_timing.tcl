# Timing and electrical ECO on the routed top. Sign-off's own extraction of the routed database is read at the
# slow, typical and fast corners, and the misses that its run reported are repaired on the routed layout:
#   1. flops whose clock pin is far from its leaf buffer move to the nearest leaf buffer (clock slew);
#   2. leaf buffers whose port registers are clocked too early go to the slower flavour or a smaller size
#      (port-register skew);
#   3. drivers of nets over the slew target are sized up (slew);
#   4. the buffers that drive the slices' ingress pins get the size that gives the best setup slack with hold kept;
#   5. setup by sizing, then hold buffers.
# Only new and resized cells are legalized; every net whose pins changed or moved is routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(RCN_COMMON)/eco_route.tcl

proc rcn_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc rcn_cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc rcn_report {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  foreach scene {slow typ fast} {
    set worst 1e6
    foreach path [find_timing_paths -path_delay min -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts "worst hold slack $scene [format %.1f $worst]"
  }
  report_tns -digits 1
  puts "setup endpoints failing: [sta::endpoint_violation_count max]\
    hold endpoints failing: [sta::endpoint_violation_count min]"
}

proc rcn_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rcn_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cells of the same function and threshold flavour, by name, dont-use excluded, weakest first
proc rcn_drive_options {master} {
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(.*)$} $master -> family flavour]} {
    return {}
  }
  set options {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$flavour\$" $name]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    set outputs [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]
    if {!$usable || [llength $outputs] != 1} {
      continue
    }
    lappend options [list $name [get_property [lindex $outputs 0] drive_resistance]]
  }
  return [lmap option [lsort -real -decreasing -index 1 [lsort -unique -index 0 $options]] {lindex $option 0}]
}

# worst slew over the net's cell pins, macros' pins aside (their views set no limit)
proc rcn_net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [rcn_pin $iterm]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc rcn_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# routed top
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set pins_before [rcn_net_pins $block]
set cells_before [rcn_cell_states $block]
global_route -start_incremental

# Sign-off's extraction at each corner. The resizer refuses extracted parasitics mixed with its own estimate
# (EST-0104), so a net that the ECO adds has no wire load until sign-off extracts it again.
foreach {scene corner} {slow SS typ TT fast FF} {
  set spef $::env(ECO_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 980 "no sign-off parasitics at $spef"
  }
  read_spef -corner $scene $spef
}

# The port budgets count from a reference pin that the SDC picks by clock arrival, so the
# constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(RCN_SDC_FILE)
set_propagated_clock [all_clocks]
rcn_report "as routed"

# 0. Leaves whose clock pins are over ECO_LEAF_SPLIT_SLEW (ps, at the slow corner) are split in two by location, the
# far group on a copy of the leaf buffer among its loads. On run 26 a BUFx24 leaf of 10 registers spread over 97 by
# 33 um left 180 ps of slew at TT behind its long wire.
if {[info exists ::env(ECO_LEAF_SPLIT_SLEW)]} {
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_eco_([0-9]+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number + 1)}]
    }
  }
  set moved_leaves 0
  foreach net [rcn_slow_clock_leaves $::env(ECO_LEAF_SPLIT_SLEW)] {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
      continue
    }

    # A leaf buffer left far from its registers by an earlier split moves to their centre instead, with
    # ECO_LEAF_MOVE (um) set: on close of run 27 the rest of a split leaf still lay 70 to 97 um from its buffer.
    if {[info exists ::env(ECO_LEAF_MOVE)]} {
      set sum_x 0
      set sum_y 0
      set sinks 0
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          lassign [rcn_iterm_center $pin] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr sinks
        }
      }
      set leaf [$output getInst]
      lassign [rcn_iterm_center $output] driver_x driver_y
      set x [expr {$sum_x / max(1, $sinks)}]
      set y [expr {$sum_y / max(1, $sinks)}]
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
      if {$distance > $::env(ECO_LEAF_MOVE)} {
        $leaf setLocation [expr {round($x)}] [expr {round($y)}]
        $leaf setPlacementStatus PLACED
        incr moved_leaves
        utl::info FLW 961 "[$leaf getName] moved [format %.1f $distance] um to the centre of its $sinks loads"
        continue
      }
    }

    rcn_split_net $net clkbuf_eco_$index clknet_eco_$index
    incr index
  }
  rcn_report "clock leaves moved: $moved_leaves, copies up to clkbuf_eco_$index"
}

# 1. Clock pins far from their leaf. The tree builder hung some flops, spare flops among them, on leaves of the
# ungated clock up to 160 um away. A flop on such a leaf whose clock pin is over the clock slew target moves to
# the nearest leaf buffer of the ungated clock that is clocked within ECO_CLOCK_MATCH ps of its own, if that is
# nearer than its own.
set clock_target $::env(ECO_CLOCK_SLEW)
set leaf_pattern {^clkbuf_leaf_[0-9]+_(clk|clk_regs)$}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp $leaf_pattern [$inst getName]]} {
    lappend leaves $inst
  }
}
# ECO_CLOCK_SCOPE "spares" takes the spare flops alone, "all" every flop
set clock_scope [expr {[info exists ::env(ECO_CLOCK_SCOPE)] ? $::env(ECO_CLOCK_SCOPE) : "spares"}]
set moved_clock_pins 0
foreach inst [$block getInsts] {
  if {$clock_scope eq "spares" && ![string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set old_net [$clock_pin getNet]
  set old_driver [$old_net getFirstOutput]
  if {$old_driver eq "NULL" || ![regexp $leaf_pattern [[$old_driver getInst] getName]]} {
    continue
  }
  set pin [rcn_pin $clock_pin]
  if {$pin eq "" || [get_property $pin slew_max] <= $clock_target} {
    continue
  }
  lassign [rcn_center $inst] x y
  lassign [rcn_center [$old_driver getInst]] ox oy
  set old_distance [expr {abs($ox - $x) + abs($oy - $y)}]
  set old_arrival [get_property [get_pins [[$old_driver getInst] getName]/Y] arrival_max_rise]
  set best ""
  set best_distance $old_distance
  foreach leaf $leaves {
    # with ECO_CLOCK_MATCH set, a leaf clocked within that many ps of the old one, so that the flop keeps its
    # clock arrival
    set arrival [get_property [get_pins [$leaf getName]/Y] arrival_max_rise]
    if {[info exists ::env(ECO_CLOCK_MATCH)] && abs($arrival - $old_arrival) > $::env(ECO_CLOCK_MATCH)} {
      continue
    }
    lassign [rcn_center $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  set net [[$best findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved_clock_pins
  utl::info FLW 981 "[$inst getName]: clock from [$old_net getName] to [$net getName],\
    [format %.1f [expr {$old_distance / 1000.0}]] um -> [format %.1f [expr {$best_distance / 1000.0}]] um from its buffer"
}
rcn_report "flops' clock pins moved: $moved_clock_pins"

# 2. Port-register skew. Registers on port paths: the flops that a data input reaches or that reach an output.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {![string match *clk* $name] && ![string match *rst* $name] && ![string match scan_* $name]} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set cell [get_cells $name]
  if {[string match {[DS]*F*} [get_property $cell ref_name]] && ![string match ICG* [get_property $cell ref_name]]} {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne "" && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
      lappend port_clock_pins $pin
    }
  }
}
proc rcn_port_spread {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set early {}
  set worst 0.0
  foreach pin $pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset < -$::env(ECO_PORT_SKEW)} {
      lappend early $pin
    }
  }
  return [list $mean $worst $early]
}
lassign [rcn_port_spread $port_clock_pins] mean worst early
utl::info FLW 982 "port registers on clk: [llength $port_clock_pins], mean arrival [format %.1f $mean] ps, worst offset\
  [format %.1f $worst] ps, [llength $early] earlier than $::env(ECO_PORT_SKEW) ps"
# Their leaf buffers step to the slower flavour, then down in size, while their pins keep the clock slew target.
set slowed [dict create]
for {set round 0} {$round < 6 && [llength $early]} {incr round} {
  set drivers [dict create]
  foreach pin $early {
    set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
    set driver [[$net getFirstOutput] getInst]
    dict set drivers [$driver getName] $driver
  }
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm Y] getNet]
    if {[string match *_ASAP7_75t_L $master]} {
      set next [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    } else {
      set options [rcn_drive_options $master]
      set at [lsearch $options $master]
      if {$at <= 0} {
        continue
      }
      set next [lindex $options [expr {$at - 1}]]
    }
    rcn_swap $driver $next
    set slew 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [rcn_pin $iterm] slew_max])}]
      }
    }
    if {$slew > $clock_target} {
      rcn_swap $driver $master
      continue
    }
    dict set slowed $name $next
  }
  lassign [rcn_port_spread $port_clock_pins] mean worst early
  utl::info FLW 983 "round $round: mean arrival [format %.1f $mean] ps, worst offset [format %.1f $worst] ps,\
    [llength $early] early"
}
dict for {name master} $slowed {
  utl::info FLW 984 "leaf buffer $name now $master"
}
rcn_report "port-register leaves slowed: [dict size $slowed]"

# 3. Slew. Nets whose cell pins are over the target get the weakest driver that meets it.
set slew_target $::env(ECO_SLEW_TARGET)
set limit_file $::env(REPORTS_DIR)/6_0_eco_slew.rpt
set_max_transition $slew_target [current_design]
report_check_types -max_slew -violators > $limit_file
set nets [dict create]
set stream [open $limit_file]
foreach line [split [read $stream] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
  dict set nets [$net getName] $net
}
close $stream
set sized 0
set unmet {}
dict for {name net} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    lappend unmet $name
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set options [rcn_drive_options $master]
  set at [lsearch $options $master]
  set met 0
  foreach option [lrange $options [expr {$at + 1}] end] {
    rcn_swap $inst $option
    if {[rcn_net_slew $net] <= $slew_target} {
      set met 1
      break
    }
  }
  if {$met} {
    incr sized
  } else {
    rcn_swap $inst $master
    lappend unmet $name
  }
}
utl::info FLW 985 "nets over $slew_target ps at cell pins: [dict size $nets], sized $sized, left [llength $unmet]: [lrange $unmet 0 19]"

# With ECO_REPEATER_CELL set, nets left over the target whose driver is a macro, a delay cell (HB*, which comes in one usable size only) or the
# strongest buffer get a repeater of their own: beside the driver where the driver is weak, halfway to the
# farthest load where the wire itself sets the slew. The repeater takes every load of the net.
set repeater_master [expr {[info exists ::env(ECO_REPEATER_CELL)] ? $::env(ECO_REPEATER_CELL) : ""}]
set repeaters 0
# a round on a database that an earlier round repaired numbers its repeaters after those
set repeater_index 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_repeater_([0-9]+)$} [$inst getName] -> number]} {
    set repeater_index [expr {max($repeater_index, $number + 1)}]
  }
}
foreach name [expr {$repeater_master eq "" ? {} : $unmet}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  lassign [rcn_center $driver_inst] dx dy
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    lassign [rcn_center [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $far} {
      set far $distance
      set fx $lx
      set fy $ly
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  if {[[$driver_inst getMaster] isBlock] || [string match HB* $driver_master]} {
    # beside the driver's pin
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x [expr {($dx + $fx) / 2}]
    set y [expr {($dy + $fy) / 2}]
  }
  set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] eco_repeater_$repeater_index]
  set output_net [odb::dbNet_create $block eco_repeater_net_$repeater_index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  foreach iterm [$repeater getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $repeater setLocation [expr {round($x)}] [expr {round($y)}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 989 "$name ($driver_master, [llength $loads] loads, [format %.1f [expr {$far / 1000.0}]] um):\
    repeater eco_repeater_$repeater_index at ([format %.1f [expr {$x / 1000.0}]], [format %.1f [expr {$y / 1000.0}]]) um"
  incr repeaters
  incr repeater_index
}
utl::info FLW 990 "repeaters added: $repeaters"
# The SDC sets no slew limit, so a large one leaves the Liberty's limits in force again.
set_max_transition 100000 [current_design]
rcn_report "slew repaired"

# 4. The slices' ingress pins. Each failing endpoint on a slice's pin is driven by one buffer, whose wire crosses a row;
# the size with the best setup slack on the net, with the hold margin kept at every load, is taken.
set hold_margin $::env(ECO_HOLD_MARGIN)
set ingress_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set net [sta::sta_to_db_net [lindex [get_nets -of_objects $pin] 0]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
    dict set ingress_nets [$net getName] $net
  }
}
proc rcn_net_slacks {net} {
  set setup 1e6
  set hold 1e6
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [rcn_pin $iterm]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}
set resized 0
dict for {name net} $ingress_nets {
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  lassign [rcn_net_slacks $net] best_setup hold
  set hold_floor [expr {min($hold_margin, $hold)}]
  set best $master
  foreach option [rcn_drive_options $master] {
    if {$option eq $master} {
      continue
    }
    rcn_swap $inst $option
    lassign [rcn_net_slacks $net] setup hold
    if {$setup > $best_setup + 1 && $hold >= $hold_floor && [rcn_net_slew $net] <= $slew_target} {
      set best $option
      set best_setup $setup
    }
  }
  rcn_swap $inst $best
  if {$best ne $master} {
    incr resized
  }
}
utl::info FLW 986 "buffers driving failing slice pins: [dict size $ingress_nets], resized $resized"
rcn_report "slice pins' drivers sized"

# 4b. Hold buffers on failing setup paths. Hold repair put delay cells (HB*, one usable size each) on branches
# that also carry setup paths, and sizing cannot shorten them: each steps down to the next shorter delay cell while
# the worst hold slack through it stays above the margin.
if {[info exists ::env(ECO_HOLD_STEP_DOWN)] && $::env(ECO_HOLD_STEP_DOWN)} {
  set delay_cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set cell [lindex [get_cells -quiet -of_objects [get_property $point pin]] 0]
      if {$cell ne "" && [regexp {^HB[2-4]xp67_} [get_property [get_lib_cells -of_objects $cell] name]]} {
        dict set delay_cells [get_full_name $cell] $cell
      }
    }
  }
  set stepped 0
  dict for {name cell} $delay_cells {
    set inst [sta::sta_to_db_inst $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    while {[regexp {^HB([2-4])(xp67_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size suffix]} {
      set master [[$inst getMaster] getName]
      rcn_swap $inst HB[expr {$size - 1}]$suffix
      if {[get_property $output slack_min] < $hold_margin} {
        rcn_swap $inst $master
        break
      }
      incr stepped
    }
  }
  utl::info FLW 988 "hold buffers on failing setup paths: [dict size $delay_cells], $stepped steps down"
  rcn_report "hold buffers stepped down"
}

# 5. setup by sizing, then hold
repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
rcn_report "setup repaired"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
rcn_report "hold repaired"

# clock pins over the target after all edits
set slow_clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_target} {
    incr slow_clock_pins
    utl::info FLW 987 "clock pin [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
  }
}

# legalize the changed cells only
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
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set cells_after [rcn_cell_states $block]
set moved_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} {
    dict set moved_cells $name 1
  }
}
set pins_after [rcn_net_pins $block]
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
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
set swapped 0
set moved_only {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr swapped
  } elseif {[dict exists $moved_cells $name]} {
    lappend moved_only $name
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 988 "cells added: $added, resized: $swapped, moved alone: [llength $moved_only] ([lrange $moved_only 0 9]);\
  wires destroyed on $rerouted nets; signal nets without wires now: $unrouted"

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
set route_args {}
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 1 {*}$route_args -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

rcn_report "routed, on the sign-off parasitics of the unchanged nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
