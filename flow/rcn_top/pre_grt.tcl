# The router drops a clock net's rule only after a full round of congestion iterations, and then starts the
# round again (GRT-0273): top runs 10 and 12 spent an hour a round that way. The rules are dropped up front.
# The clock trunk keeps its double spacing: its few nets on M6 and M7 do not congest.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] ne "clk_trunk" } {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
utl::info FLW 750 "global route: non-default rules dropped on $dropped nets"
