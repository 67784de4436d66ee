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

# a leaf net with no clock gate between it and the clock port
proc rcn_ungated_leaf { net root } {
  set hops 0
  while { $net ne $root } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [incr hops] > 64 } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] && ![string match INV* [$master getName]] } {
      return 0
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 1
}

proc rcn_attach_macro_clocks {} {
  set root [rcn_clock_root_net]
  set leaves {}
  set leaf_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || $net eq $root } {
        continue
      }
      if { ![dict exists $leaves $net] } {
        dict set leaves $net [rcn_ungated_leaf $net $root]
      }
      if { [dict get $leaves $net] } {
        set box [$inst getBBox]
        lappend leaf_pins [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  if { [llength $::rcn_macro_clock_pins] == 0 } {
    return
  }
  if { [llength $leaf_pins] == 0 } {
    utl::error FLW 702 "macro clocks: no register on an ungated leaf of the tree"
  }

  foreach iterm $::rcn_macro_clock_pins {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    set best_distance 0
    foreach leaf $leaf_pins {
      lassign $leaf net lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::info FLW 703 "macro clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
      [format %.1f [expr { $best_distance / 1000.0 }]] um from its register"
  }
}
