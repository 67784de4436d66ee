# The reset control's per-slice flops followed the north row's reset pins into the channel between the
# rows, which stretched the tree builder's register tree over the slices: the plain flops at the west end
# of the strip were clocked through the middle of the die, 280 ps after the gated flops. After global
# placement, every reset control and fence tracker cell above the input bands is moved straight down
# below them, so that the top's own registers all stand in the strip. A placement region for them made
# the global placer diverge (GPL-0323). The copies of the timeout setting beside the slices (slice_timeout)
# followed the north row's cfg_timeout pins into the row gap in the same way, where they set the top's clock
# skew (283 ps on run 18's extraction); they go below the bands too, since their value is static between writes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { round(($::env(STRIP_HEIGHT) - $::env(INPUT_BAND_GAP) - $::env(INPUT_BAND_HEIGHT) - 2.0) * $dbu) }]

set moved 0
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  if { ![string match "u_reset_control.*" $name] && ![string match "u_fence_tracker.*" $name]
       && ![string match "slice_timeout\\\[*" $name] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y + [[$inst getMaster] getHeight] > $limit } {
    $inst setLocation $x [expr { $limit - [[$inst getMaster] getHeight] }]
    incr moved
  }
}
utl::info FLW 623 "control cells: $moved moved below [format %.1f [expr { double($limit) / $dbu }]] um"
