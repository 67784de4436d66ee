# A clock gate with hundreds of registers gets a deep subtree of its own, so its clock pin sits far up the
# tree and its enable path loses that depth (250 ps on the slice's queue entries). Each such gate is
# copied once for every group of nearby registers, so every copy drives a short subtree.

proc rcn_pin_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# split at the median along the wider side until every group is small enough
proc rcn_sink_groups { sinks limit } {
  if { [llength $sinks] <= $limit && ![info exists ::env(CLOCK_GATE_SPAN)] } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [rcn_pin_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  # a group also stays within CLOCK_GATE_SPAN (um) each way, since a leaf across a wider group missed the
  # clock-pin slew limit at its far registers
  if { [llength $sinks] <= $limit || [llength $sinks] < 2 } {
    set span [expr { [info exists ::env(CLOCK_GATE_SPAN)] ? $::env(CLOCK_GATE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron] : 1e12 }]
    if { max($width, $height) <= $span || [llength $sinks] < 2 } {
      return [list $sinks]
    }
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [rcn_pin_center $sink] $axis] $sink]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [rcn_sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [rcn_sink_groups [lrange $sorted $half end] $limit]]
}

proc rcn_split_clock_gates { limit } {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }

  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { $iterm ne $output } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] <= $limit && ![info exists ::env(CLOCK_GATE_SPAN)] } {
      continue
    }

    set groups [rcn_sink_groups $sinks $limit]
    if { [llength $groups] < 2 } {
      continue
    }
    set master [$gate getMaster]
    set name [$gate getName]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "${name}_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
        lassign [rcn_pin_center $sink] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
      }
      $copy setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $copy setPlacementStatus PLACED
      incr copies
    }

    # the original gate keeps the first group and moves to its middle
    set sum_x 0
    set sum_y 0
    foreach sink [lindex $groups 0] {
      lassign [rcn_pin_center $sink] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength [lindex $groups 0]]
    $gate setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    utl::info FLW 711 "clock gates: $name drives [llength $sinks] registers, split into [llength $groups]"
  }
  utl::info FLW 712 "clock gates: $copies copies added"
  detailed_placement {*}$::rcn_legalize_args
}

# Left to the tree builder, each gate's registers got two levels of buffers of their own, and the plain
# registers were delayed at the root by four stages to match. Each gate instead drives one leaf buffer
# among its registers, the builder is given only the root net, and the gates sit at its leaves.
proc rcn_gate_leaves { gate_cell buffer_cell } {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $gate_cell]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if { $gate_master eq "NULL" || $buffer_master eq "NULL" } {
    utl::error FLW 713 "clock gates: no cell $gate_cell or $buffer_cell"
  }
  set leaves 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    $gate swapMaster $gate_master
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach sink [$net getITerms] {
      if { $sink eq $output } {
        continue
      }
      lassign [rcn_pin_center $sink] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { $count == 0 } {
      utl::error FLW 715 "clock gates: [$gate getName] drives no register"
    }
    set gate_net [odb::dbNet_create $block "[$net getName]_gate"]
    $gate_net setSigType CLOCK
    $output disconnect
    $output connect $gate_net
    set leaf [odb::dbInst_create $block $buffer_master "[$gate getName]_leaf"]
    [$leaf findITerm A] connect $gate_net
    [$leaf findITerm Y] connect $net
    $leaf setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $leaf setPlacementStatus PLACED
    incr leaves
  }
  utl::info FLW 714 "clock gates: $leaves gates are $gate_cell, each with a $buffer_cell leaf"
  detailed_placement {*}$::rcn_legalize_args
}
