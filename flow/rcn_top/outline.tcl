set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster rcn_slice]
if { $slice eq "NULL" } {
  utl::error FLW 601 "outline: no rcn_slice master, the slice abstract is missing"
}
set slice_width [expr { double([$slice getWidth]) / $dbu }]
set slice_height [expr { double([$slice getHeight]) / $dbu }]

proc snap { value grid direction } {
  set steps [expr { $value / $grid }]
  if { $direction eq "up" } {
    return [expr { ceil($steps - 1e-6) * $grid }]
  }
  return [expr { floor($steps + 1e-6) * $grid }]
}

# slice origins
# x stays on the common grid of sites and M5 tracks, so that the slices' pins
# line up with the top's tracks. Channels are rounded down, never up.
set margin $::env(SLICE_MARGIN)
set channel $::env(SLICE_CHANNEL)
set x_grid 0.432
set y_grid 0.27
set columns {}
set x [snap $margin $x_grid up]
for { set column 0 } { $column < 4 } { incr column } {
  lappend columns $x
  set x [snap [expr { $x + $slice_width + $channel }] $x_grid down]
}
set south_y [snap $::env(STRIP_HEIGHT) $y_grid up]
set north_y [snap [expr { $south_y + $slice_height + $channel }] $y_grid down]

set ::slice_origin {}
for { set index 0 } { $index < 8 } { incr index } {
  set y [expr { $index < 4 ? $north_y : $south_y }]
  dict set ::slice_origin $index [list [lindex $columns [expr { $index % 4 }]] $y]
}

# die and core
set die_width [snap [expr { [lindex $columns 3] + $slice_width + $margin }] 0.054 up]
set die_height [snap [expr { $north_y + $slice_height + $margin }] 0.27 up]
set inset $::env(CORE_INSET)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset \
  [snap [expr { $die_width - $inset }] 0.054 down] [snap [expr { $die_height - $inset }] 0.27 down]]

puts [format "outline: slice %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $die_width $die_height]
puts [format "outline: columns at %s um, rows at %.2f and %.2f um, channels %.3f and %.3f um" \
  $columns $south_y $north_y [expr { [lindex $columns 1] - [lindex $columns 0] - $slice_width }] \
  [expr { $north_y - $south_y - $slice_height }]]
