source $::env(RCN_COMMON)/scan_util.tcl

# chains start and end at the edge that holds the scan ports: each chain runs away from that edge
# in one half of its strip and comes back in the other
proc edge_frame {x y edge} {
  switch $edge {
    south { return [list $x $y] }
    north { return [list $x [expr {-$y}]] }
    west { return [list $y $x] }
    east { return [list $y [expr {-$x}]] }
  }
  utl::error FLW 921 "SCAN_PORT_EDGE must be south, north, west or east, not $edge"
}

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item u v inst
    set row [expr {int(floor(double($v) / $band))}]
    set along [expr {$row % 2 ? -$u : $u}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc order_chain {items band} {
  set items [lsort -integer -index 0 $items]
  set half [expr {[llength $items] / 2}]
  set outward [lrange $items 0 [expr {$half - 1}]]
  set inward {}
  foreach item [lrange $items $half end] {
    lassign $item u v inst
    lappend inward [list $u [expr {-$v}] $inst]
  }
  return [concat [serpentine $outward $band] [serpentine $inward $band]]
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

# remove a tie cell that drove only this port in the RTL
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set edge [expr {[info exists ::env(SCAN_PORT_EDGE)] ? $::env(SCAN_PORT_EDGE) : "south"}]
set band [ord::microns_to_dbu [expr {[info exists ::env(SCAN_BAND)] ? $::env(SCAN_BAND) : 4.0}]]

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

# chains by location
set chains {}
foreach root [lsort [dict keys $domains]] {
  set items {}
  foreach inst [dict get $domains $root] {
    lassign [edge_frame {*}[inst_center $inst] $edge] u v
    lappend items [list $u $v $inst]
  }
  set items [lsort -integer -index 0 $items]
  set count [dict get $shares $root]
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [list $root [fix_chain_end [order_chain [lrange $items $first $last] $band]]]
  }
}

# stitching
set report [open $::env(OBJECTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry root chain
  set scan_in [port_net "$::env(SCAN_IN_PORT)\[$index\]"]
  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 924 "no port $::env(SCAN_OUT_PORT)\[$index\]"
  }
  release_port $out_port
  if {[llength [$previous getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)] "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm Y] connect $previous
  }
  $out_port connect $previous

  puts $report "chain $index clock {$root} length [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 925 "scan chain $index: [llength $chain] registers on $root"
  incr index
}
close $report
