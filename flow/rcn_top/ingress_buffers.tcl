# The south row's ingress ports stand on the north edge, so their wires cross the north row on M7 to reach
# the slices' pins in the row gap. The placer put each port's input buffer beside the slice pin, which left
# the port's own driver (BUFx4 in the limits) to drive the whole wire: 49 fF and 133 ps on ingress5_addr[1],
# the worst setup path of run 18's sign-off. After global placement, each such buffer goes straight below
# its port, into the rows above the north slices, so that it drives the wire instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the rows' top below the north edge
set row_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > $row_top } {
    set row_top [$box yMax]
  }
}

set strong [[ord::get_db] findMaster $::env(INGRESS_BUFFER_CELL)]
if { $strong eq "NULL" } {
  utl::error FLW 630 "ingress buffers: no cell $::env(INGRESS_BUFFER_CELL)"
}
set moved 0
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^ingress([0-7])_} $name -> index] || $index < 4 || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  incr ports
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  # In run 19 the moved BUFx6f buffers drove the 60 fF wire across the north row with output slews up to 431 ps,
  # most of its sign-off slew misses, so each takes the strongest buffer of the flavour.
  if { [$inst getMaster] ne $strong } {
    $inst swapMaster $strong
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2 }]
  $inst setLocation $x [expr { $row_top - [[$inst getMaster] getHeight] }]
  incr moved
}
if { $ports == 0 } {
  utl::error FLW 625 "ingress buffers: no ingress ports of the south row"
}
utl::info FLW 626 "ingress buffers: $moved of $ports south-row ingress port buffers moved below their ports\
  ([format %.1f [expr { double($row_top) / $dbu }]] um)"
