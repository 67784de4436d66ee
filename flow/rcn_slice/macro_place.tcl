source $::env(RCN_COMMON)/macro_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]
set pin_keepout $::env(MACRO_PIN_KEEPOUT)
set side_keepout $::env(MACRO_SIDE_KEEPOUT)

# banks: 0 and 1 on the west edge, 2 and 3 on the east edge, stacked about the centre line
set banks [macros_of fakeram7_64x256]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected 4 fakeram7_64x256 banks, found [llength $banks]"
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set upper_y [expr {$center_y + $side_keepout}]
set lower_y [expr {$center_y - $side_keepout - $bank_height}]
foreach inst $banks slot {west_upper west_lower east_upper east_lower} {
  lassign [split $slot _] side level
  set y [expr {$level eq "upper" ? $upper_y : $lower_y}]
  if {$side eq "west"} {
    place_facing $inst $core_lx $y east
  } else {
    place_facing $inst [expr {$core_ux - $bank_width}] $y west
  }
}

# tag stores: one row in the north band above the banks, each facing the vertical centre line
# A row just north of the centre walled off the bank pins' band, and global routing detoured around it
# by half again the placed wire length.
set tags [macros_of fakeregfile_64x64]
if {[llength $tags] != 3} {
  utl::error FLW 902 "expected 3 fakeregfile_64x64 tag macros, found [llength $tags]"
}
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set facing {}
set row_width 0
foreach inst $tags {
  set side [expr {[llength $facing] < [llength $tags] / 2 ? "east" : "west"}]
  lappend facing $side
  set row_width [expr {$row_width + [keepout_left $side] + $tag_width + [keepout_right $side]}]
}
set x [expr {$center_x - $row_width / 2}]
set y [expr {$core_uy - $::env(TAG_NORTH_MARGIN) - $tag_height}]
foreach inst $tags side $facing {
  set x [expr {$x + [keepout_left $side]}]
  place_facing $inst $x $y $side
  set x [expr {$x + $tag_width + [keepout_right $side]}]
}

# keep-outs of every macro
foreach inst [concat $banks $tags] {
  add_keepout $inst
}
