# SRAM clock pins leave the tree builder's macro tree and hang on leaves of the register tree, so the
# macros are clocked with the flops around them. The builder would otherwise clock them well ahead of
# the flops and balance the rest against them.

proc rcn_clock_root_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm $::env(RCN_CLOCK_PORT)]
  if { $port eq "NULL" } {
    utl::error FLW 700 "macro clocks: no clock port $::env(RCN_CLOCK_PORT)"
  }
  return [$port getNet]
}

proc rcn_detach_macro_clocks {} {
  set root [rcn_clock_root_net]
  set ::rcn_macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $::env(RCN_CLOCK_DETACH) [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq $root } {
        lappend ::rcn_macro_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
  utl::info FLW 701 "macro clocks: [llength $::rcn_macro_clock_pins] macro clock pins taken off [$root getName]"
}

# true when the net is reached from the clock port through buffers alone, so that no clock gate's enable can
# stop a macro's clock
proc rcn_ungated { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 1
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Each macro gets a leaf buffer of its own, fed from the parent net of the nearest register leaf whose
# clock arrives within a few picoseconds of the registers' median, so the macro sits at the register
# tree's latency without loading a register leaf with its long clock wire.
proc rcn_attach_macro_clocks {} {
  if { [llength $::rcn_macro_clock_pins] == 0 } {
    return
  }
  set block [ord::get_db_block]
  set arrivals {}
  set candidates {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
      continue
    }
    lappend arrivals $arrival
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || ![rcn_ungated $net] } {
      continue
    }
    set box [$inst getBBox]
    lappend candidates [list $arrival $net [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 702 "macro clocks: no register clock arrivals, the tree is not timed"
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr { [llength $sorted] / 2 }]]
  set window $::env(MACRO_CLOCK_WINDOW)

  # one leaf buffer of its own for each macro, fed from the same parent net as the register's leaf
  set pins_of {}
  foreach iterm $::rcn_macro_clock_pins {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {macro iterms} $pins_of {
    set box [[lindex $iterms 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    foreach candidate $candidates {
      lassign $candidate arrival net cx cy
      if { abs($arrival - $median) > $window } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if { $best eq "" } {
      utl::error FLW 704 "macro clocks: no register within $window of the median arrival $median"
    }

    set leaf [[$best getFirstOutput] getInst]
    set parent ""
    foreach leaf_pin [$leaf getITerms] {
      if { [$leaf_pin isInputSignal] } {
        set parent [$leaf_pin getNet]
      }
    }
    if { $parent eq "" || $parent eq "NULL" } {
      utl::error FLW 705 "macro clocks: leaf buffer [$leaf getName] has no input net"
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if { [$pin isInputSignal] } {
        $pin connect $parent
      } elseif { [$pin isOutputSignal] } {
        $pin connect $macro_net
      }
    }
    foreach iterm $iterms {
      $iterm connect $macro_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 703 "macro clocks: $macro on clkbuf_macro_$index beside it, fed like [$leaf getName],\
      whose register [format %.1f [expr { $best_distance / 1000.0 }]] um away is clocked at\
      [format %.1f $best_arrival] against a median of [format %.1f $median]"
    incr index
  }
}
