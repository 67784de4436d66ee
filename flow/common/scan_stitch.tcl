source $::env(RCN_COMMON)/scan_util.tcl

# u runs along the port edge, v away from it
proc edge_frame {x y edge} {
  switch $edge {
    south { return [list $x $y] }
    north { return [list $x [expr {-$y}]] }
    west { return [list $y $x] }
    east { return [list $y [expr {-$x}]] }
  }
  utl::error FLW 921 "SCAN_PORT_EDGE must be south, north, west or east, not $edge"
}

# around the ports' centre, u is the angle in microradians and v the radius
proc hub_frame {x y edge hub} {
  lassign [edge_frame $x $y $edge] u v
  set du [expr {$u - [lindex $hub 0]}]
  set dv [expr {$v - [lindex $hub 1]}]
  return [list [expr {round(atan2($du, $dv) * 1e6)}] [expr {round(hypot($du, $dv))}]]
}

proc edge_point {u edge} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    south { return [list $u [$die yMin]] }
    north { return [list $u [$die yMax]] }
    west { return [list [$die xMin] $u] }
    east { return [list [$die xMax] $u] }
  }
}

proc nearest {items point} {
  set best ""
  foreach item $items {
    set gap [distance [lrange $item 3 4] $point]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

proc row_of {item band} {
  return [expr {int(floor(double([lindex $item 1]) / $band))}]
}

# rows one band deep, walked away from the ports; the first row starts at its end nearer to start
proc serpentine {items band start} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [row_of $item $band] $item
  }
  set order {}
  set ascending ""
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {$ascending eq ""} {
      set ascending [expr {[distance [lrange [lindex $members 0] 3 4] $start] <= [distance [lrange [lindex $members end] 3 4] $start]}]
    }
    if {!$ascending} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

# Each row is split in two: the chain runs out through one half of every row and back through
# the other. The way back is built from the ports outwards and then reversed, so that it ends
# beside scan_out.
proc order_chain {items band in_point out_point} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [row_of $item $band] $item
  }
  set low {}
  set high {}
  dict for {row members} $rows {
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    lappend low {*}[lrange $members 0 [expr {$half - 1}]]
    lappend high {*}[lrange $members $half end]
  }
  if {[llength $low] && [nearest $low $in_point] <= [nearest $high $in_point]} {
    set outward $low
    set inward $high
  } else {
    set outward $high
    set inward $low
  }
  return [concat [serpentine $outward $band $in_point] [lreverse [serpentine $inward $band $out_point]]]
}

# A register far off both its neighbours, such as one in a channel between blocks, makes the rows
# bounce. Each such register moves to the cheapest place elsewhere in its chain; the ends stay.
proc tighten {chain limit} {
  set points {}
  foreach inst $chain {
    lappend points [inst_center $inst]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    for {set i 1} {$i < [llength $chain] - 1} {incr i} {
      lassign [lrange $points [expr {$i - 1}] [expr {$i + 1}]] before point after
      set saving [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
      if {$saving < $limit} continue
      set rest [lreplace $points $i $i]
      set best ""
      for {set j 0} {$j < [llength $rest] - 1} {incr j} {
        lassign [lrange $rest $j [expr {$j + 1}]] first second
        set cost [expr {[distance $first $point] + [distance $point $second] - [distance $first $second]}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set place [expr {$j + 1}]
        }
      }
      if {$best < $saving} {
        set inst [lindex $chain $i]
        set chain [linsert [lreplace $chain $i $i] $place $inst]
        set points [linsert $rest $place $point]
        incr moved
      }
    }
    if {!$moved} break
  }
  return $chain
}

# Port paths get less than half the period, so each end goes to the register that best trades
# four times its distance to the port against the detour of moving it there.
proc settle_end {chain port_point avoid} {
  set points {}
  foreach inst $chain {
    lappend points [inst_center $inst]
  }
  set last [expr {[llength $chain] - 1}]
  set best [expr {4 * [distance [lindex $points $last] $port_point]}]
  if {[matches_any [[lindex $chain $last] getName] $avoid]} {
    set best ""
  }
  set choice $last
  for {set i 1} {$i < $last} {incr i} {
    lassign [lrange $points [expr {$i - 1}] [expr {$i + 1}]] before point after
    set cost [expr {4 * [distance $point $port_point] + [distance [lindex $points $last] $point]
                    + [distance $before $after] - [distance $before $point] - [distance $point $after]}]
    if {($best eq "" || $cost < $best) && ![matches_any [[lindex $chain $i] getName] $avoid]} {
      set best $cost
      set choice $i
    }
  }
  return [concat [lreplace $chain $choice $choice] [list [lindex $chain $choice]]]
}

# a chain must not end on a register that feeds a synchronizer, or its port adds a load there
proc fix_chain_end {chain} {
  set avoid [env_list SCAN_NOT_LAST]
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $chain $i] getName] $avoid]} break
  }
  if {$i < 0} {
    utl::error FLW 922 "every register of a chain matches SCAN_NOT_LAST"
  }
  set last [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $last]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a scan_in port drives nothing before stitching; anything else means the ports are not the ones
# that SCAN_FIRST_CHAIN names
proc claim_scan_in {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    utl::error FLW 926 "$name already drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $net
}

# the RTL ties scan_out low: the tie cell and any port buffers behind it go
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  set source $net
  while {$source ne "NULL"} {
    set driver [net_driver $source]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      utl::error FLW 927 "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
    set source [[$inst findITerm A] getNet]
  }

  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver eq "" ? 0 : 1)} break
    set next NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[env_list SCAN_FIRST_CHAIN] eq "" ? 0 : $::env(SCAN_FIRST_CHAIN)}]
set edge [expr {[env_list SCAN_PORT_EDGE] eq "" ? "south" : $::env(SCAN_PORT_EDGE)}]
set band [ord::microns_to_dbu [expr {[env_list SCAN_BAND] eq "" ? 4.0 : $::env(SCAN_BAND)}]]

# clock domains
set domains [dict create]
set flops [scan_flops]
foreach inst $flops {
  dict lappend domains [clock_root $inst] $inst
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 923 "[dict size $domains] clock domains need more than $chain_count chains"
}
set shares {}
dict for {root members} $domains {
  set share [expr {max(1, int(round(double($chain_count) * [llength $members] / [llength $flops])))}]
  lappend shares $root $share
}
while {[tcl::mathop::+ {*}[dict values $shares]] > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
}
while {[tcl::mathop::+ {*}[dict values $shares]] < $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest
}

# ports
# Placed ports make the chains fan out from their centre, one sector a chain. Unplaced ones
# are placed later beside the chain ends, so the chains are strips across the edge.
set ports [dict create]
set hub {0 0}
set placed 0
set index $first_chain
foreach root [lsort [dict keys $domains]] {
  for {set i 0} {$i < [dict get $shares $root]} {incr i} {
    foreach name [list "$::env(SCAN_IN_PORT)\[$index\]" "$::env(SCAN_OUT_PORT)\[$index\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 924 "no port $name"
      }
      set point [port_point $bterm]
      dict set ports $name $point
      if {$point ne ""} {
        set hub [lmap sum $hub part [edge_frame {*}$point $edge] {expr {$sum + $part}}]
        incr placed
      }
    }
    incr index
  }
}
if {$placed == [dict size $ports]} {
  set hub [lmap sum $hub {expr {$sum / $placed}}]
} else {
  set hub ""
}

# chains by location
set chains {}
set index $first_chain
foreach root [lsort [dict keys $domains]] {
  set items {}
  foreach inst [dict get $domains $root] {
    set point [inst_center $inst]
    if {$hub eq ""} {
      lassign [edge_frame {*}$point $edge] u v
    } else {
      lassign [hub_frame {*}$point $edge $hub] u v
    }
    lappend items [list $u $v $inst {*}$point]
  }
  set items [lsort -integer -index 0 $items]
  set count [dict get $shares $root]
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set part [lrange $items [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set in_point [dict get $ports "$::env(SCAN_IN_PORT)\[$index\]"]
    set out_point [dict get $ports "$::env(SCAN_OUT_PORT)\[$index\]"]
    if {$hub eq ""} {
      set in_point [edge_point [lindex $part 0 0] $edge]
      set out_point [edge_point [lindex $part end 0] $edge]
    }
    set chain [tighten [order_chain $part $band $in_point $out_point] $band]
    set chain [lreverse [settle_end [lreverse $chain] $in_point {}]]
    lappend chains [list $index $root [fix_chain_end [settle_end $chain $out_point [env_list SCAN_NOT_LAST]]]]
    incr index
  }
}

# stitching
set report [open $::env(OBJECTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry index root chain
  set previous [claim_scan_in "$::env(SCAN_IN_PORT)\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  release_port $out_port
  # A level may buffer every chain end at its port (SCAN_OUT_BUFFER = 1): otherwise the last register drives the
  # port beside its logic, and only an end that already drives a port gets a buffer.
  if {[llength [$previous getBTerms]] > 0 || [env_list SCAN_OUT_BUFFER] eq "1"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)] "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm Y] connect $previous
  }
  $out_port connect $previous

  set out_point [port_point $out_port]
  set end ""
  if {$out_point ne ""} {
    set end [format ", %.1f um from its port" [ord::dbu_to_microns [distance [inst_center [lindex $chain end]] $out_point]]]
  }
  puts $report "chain $index clock {$root} length [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 925 "scan chain $index: [llength $chain] registers on $root$end"
}
close $report
