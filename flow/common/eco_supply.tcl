# Spare cells are do-not-touch, and global_connect skips such cells, so databases placed before the spare
# cells joined their own supplies have them on no supply net. The cells abut the rails already, so only the
# connectivity changes and the layout stays as routed.
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  set touch [$inst isDoNotTouch]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      continue
    }
    switch [[$iterm getMTerm] getSigType] {
      POWER { set net [$block findNet VDD] }
      GROUND { set net [$block findNet VSS] }
      default { continue }
    }
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $touch
    incr joined
  }
}
utl::info FLW 940 "supply pins joined: $joined"
write_db $::env(ECO_DATABASE)
