source $::env(RCN_COMMON)/scan_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [port_net $::env(SCAN_ENABLE_PORT)]

# every plain flop becomes its scan twin with the same name and drive; odb's swapMaster
# refuses masters with different pin counts, so each one is rebuilt
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} continue
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx$drive$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin for $master_name"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}
utl::info FLW 911 "scan: $swapped flops swapped to scan flops, $kept left out"
