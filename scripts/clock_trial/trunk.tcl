set step [expr {$::env(TRUNK_STEP) + 0.0}]
set cell $::env(TRUNK_CELL)
set out $::env(TRUNK_OUT)
file mkdir $out
read_db $::env(TRUNK_FLOORPLAN)
if {[info exists ::env(TRUNK_EXTRA_LEF)]} { read_lef -library $::env(TRUNK_EXTRA_LEF) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# floorplan only: slices, taps, grid and the clock port
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ne $root} {
    odb::dbNet_destroy $net
  }
}
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm connect $root
    lappend pins $iterm
  }
}
foreach iterm $pins { $iterm disconnect }

set master [[ord::get_db] findMaster $cell]
set count 0
proc buffer {name x y input} {
  global block master dbu
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}
proc path {prefix input points} {
  set index 0
  foreach point $points {
    lassign $point x y
    set input [buffer ${prefix}_$index $x $y $input]
    incr index
  }
  return $input
}
# evenly spaced points along straight segments, the end included
proc steps {corners step} {
  set points {}
  set total 0.0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set n [expr {max(1, int(ceil($total / $step)))}]
  for {set i 1} {$i <= $n} {incr i} {
    set d [expr {$total * $i / $n}]
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      set len [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$d <= $len + 1e-6} {
        set f [expr {$len > 0 ? $d / $len : 0}]
        lappend points [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $f}] [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $f}]]
        break
      }
      set d [expr {$d - $len}]
    }
  }
  return $points
}

# geometry from the slices
set south {}
set north {}
foreach iterm $pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < 200} { lappend south [list $x $y $iterm] } else { lappend north [list $x $y $iterm] }
}
set south [lsort -real -index 0 $south]
set north [lsort -real -index 0 $north]
proc gap {a b} {
  set left [[[lindex $a 2] getInst] getBBox]
  set right [[[lindex $b 2] getInst] getBBox]
  return [expr {([$left xMax] + [$right xMin]) / 2000.0}]
}
set west_x [gap [lindex $south 0] [lindex $south 1]]
set middle_x [gap [lindex $south 1] [lindex $south 2]]
set east_x [gap [lindex $south 2] [lindex $south 3]]
set south_y [expr {[lindex $south 0 1] - $::env(TRUNK_LEAF_BELOW)}]
set south_box [[[lindex $south 0 2] getInst] getBBox]
set north_box [[[lindex $north 0 2] getInst] getBBox]
set north_y [expr {([$south_box yMax] + [$north_box yMin]) / 2000.0}]
set centre_y [expr {($south_y + $north_y) / 2.0}]
puts "geometry west $west_x middle $middle_x east $east_x south $south_y north $north_y centre $centre_y"

# trunk from the port to the centre of the array
set trunk_y $::env(TRUNK_Y)
set net [path port $root [list {4.0 2.0}]]
set net [path trunk $net [steps [list {4.0 0.2} [list 4.0 $trunk_y] [list $middle_x $trunk_y] [list $middle_x $centre_y]] $step]]
# branches, levels and leaves
foreach half {0 1} channel [list $west_x $east_x] {
  set branch [path branch$half $net [list [list $channel $centre_y]]]
  foreach row {south north} level_y [list $south_y $north_y] {
    set level [path level_${row}$half $branch [list [list $channel $level_y]]]
    set entries [lrange [set $row] [expr {2 * $half}] [expr {2 * $half + 1}]]
    if {$::env(TRUNK_LEAF) eq "under"} {
      foreach entry $entries {
        set name [[[lindex $entry 2] getInst] getName]
        set leaf [path leaf_$name $level [list [list [lindex $entry 0] $level_y]]]
        [lindex $entry 2] connect $leaf
      }
    } elseif {$::env(TRUNK_LEAF) eq "none"} {
      foreach entry $entries { [lindex $entry 2] connect $level }
    } elseif {$::env(TRUNK_LEAF) eq "pair"} {
      set leaf [path leaf_${row}$half $level [list [list $channel $level_y]]]
      foreach entry $entries { [lindex $entry 2] connect $leaf }
    } else {
      foreach entry $entries {
        set name [[[lindex $entry 2] getInst] getName]
        set leaf [path leaf_$name $level [list [list [expr {[lindex $entry 0] + ($channel < [lindex $entry 0] ? -8 : 8)}] $level_y]]]
        [lindex $entry 2] connect $leaf
      }
    }
  }
}
set n 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $cell} { incr n } }
puts "buffers $n"
detailed_placement
check_placement

# wide rule on the upper layers
set_routing_layers -signal M2-M7 -clock $::env(TRUNK_LAYERS)
if {$::env(TRUNK_NDR) ne "none"} {
  create_ndr -name trunk_rule -width $::env(TRUNK_NDR) -spacing $::env(TRUNK_NDR)
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { assign_ndr -ndr trunk_rule -net [$net getName] }
  }
}
global_route -verbose
write_db $out/trunk_grt.odb
write_guides $out/trunk.guide
