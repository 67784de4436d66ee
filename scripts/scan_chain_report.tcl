source $::env(RCN_COMMON)/scan_util.tcl

proc um {dbu} {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# next stage on a scan net, through buffer trees: a scan flop's SI, a block's scan input or a
# scan_out port
proc follow {net} {
  set queue [list $net]
  set port ""
  for {set i 0} {$i < [llength $queue] && $i < 256} {incr i} {
    set net [lindex $queue $i]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
        set port $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] getType] eq "BLOCK" && [string match "$::env(SCAN_IN_PORT)\\\[*" $pin]} {
        return [list block $iterm]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$port ne ""} {
    return [list port $port]
  }
  return [list none ""]
}

# unplaced ports are reported by their edge
proc port_distance {bterm point} {
  set port [port_point $bterm]
  if {$port ne ""} {
    return [distance $port $point]
  }
  set die [[ord::get_db_block] getDieArea]
  lassign $point x y
  switch [expr {[env_list SCAN_PORT_EDGE] eq "" ? "south" : $::env(SCAN_PORT_EDGE)}] {
    north { return [expr {[$die yMax] - $y}] }
    west { return [expr {$x - [$die xMin]}] }
    east { return [expr {[$die xMax] - $x}] }
  }
  return [expr {$y - [$die yMin]}]
}

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set first [expr {[env_list SCAN_FIRST_CHAIN] eq "" ? 0 : $::env(SCAN_FIRST_CHAIN)}]
set failures 0

puts [format "%-6s %-18s %7s %10s %10s %10s %9s" chain clocks length in_um out_um wire_um max_hop]
for {set chain $first} {$chain < $first + $::env(SCAN_CHAINS)} {incr chain} {
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  lassign [follow [$in_port getNet]] kind object
  set length 0
  set wire 0
  set max_hop 0
  set clocks {}
  set previous ""
  set start ""
  set seen [dict create]
  while {$kind eq "flop"} {
    if {[dict exists $seen $object]} {
      set kind loop
      break
    }
    dict set seen $object 1
    set point [inst_center $object]
    if {$start eq ""} {
      set start [port_distance $in_port $point]
      set hop $start
    } else {
      set hop [distance $previous $point]
    }
    set wire [expr {$wire + $hop}]
    set max_hop [expr {max($max_hop, $hop)}]
    set previous $point
    set clock [clock_root $object]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set last $object
    incr length
    lassign [follow [[$object findITerm QN] getNet]] kind object
  }
  if {$kind ne "port" || $object ne $out_port} {
    puts "chain $chain: broken after $length registers ($kind)"
    incr failures
    continue
  }
  set end [port_distance $out_port $previous]
  set wire [expr {$wire + $end}]
  set max_hop [expr {max($max_hop, $end)}]
  if {[llength $clocks] > 1} {
    puts "chain $chain: mixes clocks $clocks"
    incr failures
  }
  if {[env_list SCAN_END_LIMIT] ne "" && max($start, $end) > [ord::microns_to_dbu $::env(SCAN_END_LIMIT)]} {
    puts "chain $chain: an end lies more than $::env(SCAN_END_LIMIT) um from its port"
    incr failures
  }
  if {[matches_any [$last getName] [env_list SCAN_NOT_LAST]]} {
    puts "chain $chain: ends on [$last getName]"
    incr failures
  }
  puts [format "%-6s %-18s %7d %10s %10s %10s %9s" $chain [join $clocks ,] $length [um $start] [um $end] [um $wire] [um $max_hop]]
}

# chains that pass through blocks
# a block's scan input is traced back to its port through buffers, its scan output forward
proc port_before {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc port_after {net} {
  lassign [follow $net] kind object
  return [expr {$kind eq "port" ? $object : ""}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "$::env(SCAN_IN_PORT)\\\[*" $pin] && ![string match "$::env(SCAN_OUT_PORT)\\\[*" $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set bterm ""
    } elseif {[string match "$::env(SCAN_IN_PORT)\\\[*" $pin]} {
      set bterm [port_before $net]
    } else {
      set bterm [port_after $net]
    }
    if {$bterm eq ""} {
      puts "[$inst getName]/$pin: no port"
      incr failures
      continue
    }
    lassign [$iterm getAvgXY] found x y
    puts [format "%-24s %-14s %8s um" [$inst getName]/$pin [$bterm getName] [um [distance [port_point $bterm] [list $x $y]]]]
  }
}

if {$failures} {
  puts "SCAN CHAINS FAIL $failures"
  exit 1
}
puts "SCAN CHAINS PASS"
