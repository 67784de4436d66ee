# Each slice's input buffer is fenced into a band of the strip below its own column, with both egress
# arbiters' selects for that column. Left free, the
# placer pulled all eight into the middle of the strip, and every slice's flush bus ran along the strip
# to meet them (the trial route's overflow sat there).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr { round($::env(STRIP_HEIGHT) * $dbu) - round($::env(INPUT_BAND_GAP) * $dbu) }]
set band_bottom [expr { $band_top - round($::env(INPUT_BAND_HEIGHT) * $dbu) }]

for { set column 0 } { $column < 4 } { incr column } {
  set slice [$block findInst u_slice_$column]
  set box [$slice getBBox]
  set region [odb::dbRegion_create $block input_column_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $band_bottom [$box xMax] $band_top
  set group [odb::dbGroup_create $region input_column_$column]

  # the column's two input buffers, and each egress arbiter's select for this column
  set prefixes [list "g_input\[$column\].u_input" "g_input\[[expr { $column + 4 }]\].u_input"]
  for { set egress 0 } { $egress < 2 } { incr egress } {
    lappend prefixes "g_egress\[$egress\].u_arbiter.g_column\[$column\].u_column"
  }
  set members 0
  foreach prefix $prefixes {
    set found 0
    foreach inst [$block getInsts] {
      set name [string map [list "\\" ""] [$inst getName]]
      if { [string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0 } {
        $group addInst $inst
        incr found
      }
    }
    if { $found == 0 } {
      utl::error FLW 620 "input regions: no cells of $prefix for column $column"
    }
    incr members $found
  }
  utl::info FLW 621 "input regions: column $column holds $members cells in\
    [format %.1f [expr { double([$box xMin]) / $dbu }]] to [format %.1f [expr { double([$box xMax]) / $dbu }]] um,\
    [format %.1f [expr { double($band_bottom) / $dbu }]] to [format %.1f [expr { double($band_top) / $dbu }]] um"
}

