# Both arbiters' joins of the four columns are moved below the input bands after global placement, mirrored
# about JOIN_TOP so that they keep their spread. Left free, they gathered at the bands' inner ends in the middle
# of the die, and the columns' flits ran along the bands to meet them (top run 16's global route overflowed
# there on M2, M4 and M6). A placement region for them stopped the legalization of the clock buffers after the
# tree (DPL-0036, run 18): no other cell may stand in a region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { round($::env(JOIN_TOP) * $dbu) }]

set members 0
set moved 0
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  if { ![string match "g_egress\\\[*\\\].u_arbiter.u_join\[./\]*" $name] } {
    continue
  }
  incr members
  lassign [$inst getLocation] x y
  set top [expr { $y + [[$inst getMaster] getHeight] }]
  if { $top > $limit } {
    $inst setLocation $x [expr { max(0, 2 * $limit - $top) }]
    incr moved
  }
}
if { $members == 0 } {
  utl::error FLW 622 "join placement: no cells of the egress joins"
}
utl::info FLW 624 "join placement: $moved of $members cells moved below $::env(JOIN_TOP) um"
