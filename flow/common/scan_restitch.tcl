# Reorder each scan chain by leaf clock net once the tree is built.
#
# The chains are stitched by location before the tree exists. Neighbours on a chain then sit on different
# leaves of the tree, often behind different clock gates, and a scan path between two leaves misses hold
# wherever the capturing leaf is a few picoseconds later: in top run 15, 3,250 of the 8,533 hold buffers sat on
# scan inputs, none of them between two registers of one leaf. Within each chain the registers of one leaf are
# made neighbours here, the leaves in the order of their registers' mean position along the old chain, and the
# registers of a leaf in their old order. The first and last register of each chain stay, so the ports' paths and
# the rule on the last register are kept, and no register moves to another chain or clock domain.

source $::env(RCN_COMMON)/scan_util.tcl

proc restitch_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
    return 0
  }
  return [string match -nocase "BUF*" [$master getName]]
}

# the scan register whose SI the net reaches, directly or through buffers; the buffers passed are recorded
proc restitch_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach n $frontier {
      foreach iterm [$n getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return $inst
        }
      }
      foreach iterm [$n getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [restitch_is_buffer $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend ::restitch_buffers $inst
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc restitch_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc restitch_breaks {chain} {
  set breaks 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[restitch_clock [lindex $chain $i]] ne [restitch_clock [lindex $chain [expr {$i - 1}]]]} {
      incr breaks
    }
  }
  return $breaks
}

proc rcn_restitch_by_clock {} {
  set block [ord::get_db_block]
  set ::restitch_buffers {}
  set total_before 0
  set total_after 0
  set total_flops 0
  set first $::env(SCAN_FIRST_CHAIN)
  for {set index $first} {$index < $first + $::env(SCAN_CHAINS)} {incr index} {
    set bterm [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 940 "scan restitch: no net on $::env(SCAN_IN_PORT)\[$index\]"
    }
    set chain {}
    set seen [dict create]
    set inst [restitch_next [$bterm getNet]]
    while {$inst ne ""} {
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 941 "scan restitch: chain $index loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend chain $inst
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} {
        break
      }
      set inst [restitch_next $qn]
    }
    if {[llength $chain] < 3} {
      utl::error FLW 942 "scan restitch: chain $index has [llength $chain] registers"
    }

    # group the inner registers by leaf clock net
    set inner [lrange $chain 1 end-1]
    set groups [dict create]
    set sums [dict create]
    set position 0
    foreach inst $inner {
      set clock [restitch_clock $inst]
      dict lappend groups $clock $inst
      dict incr sums $clock $position
      incr position
    }
    set keys {}
    dict for {clock members} $groups {
      lappend keys [list [expr {double([dict get $sums $clock]) / [llength $members]}] $clock]
    }
    set order [list [lindex $chain 0]]
    foreach key [lsort -real -index 0 $keys] {
      lappend order {*}[dict get $groups [lindex $key 1]]
    }
    lappend order [lindex $chain end]

    # rewire: every register after the first takes its predecessor's output
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] disconnect
    }
    for {set i 1} {$i < [llength $order]} {incr i} {
      [[lindex $order $i] findITerm SI] connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    }

    set before [restitch_breaks $chain]
    set after [restitch_breaks $order]
    incr total_before $before
    incr total_after $after
    incr total_flops [llength $chain]
    utl::info FLW 943 "scan restitch: chain $index, [llength $chain] registers, [dict size $groups] leaves,\
      clock changes along the chain $before before and $after after"
  }

  # buffers left on the old scan paths with nothing to drive
  set removed 0
  foreach inst [lsort -unique $::restitch_buffers] {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    }
  }
  utl::info FLW 944 "scan restitch: $total_flops registers, clock changes $total_before before and $total_after\
    after, $removed unloaded buffers removed"
}
