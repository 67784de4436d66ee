source $::env(RCN_COMMON)/scan_util.tcl

# one group: gates for small logic changes, a mux made of AO22 and an inverter, and a flop
set spare_masters {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [port_net [expr {[info exists ::env(SPARE_CLOCK_PORT)] ? $::env(SPARE_CLOCK_PORT) : "clk"}]]

# where stage M sits: the middle half of its cells, by x and by y
set xs {}
set ys {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[matches_any [$inst getName] $::env(SPARE_NEAR)]} {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  utl::error FLW 930 "SPARE_NEAR ($::env(SPARE_NEAR)) matches no placed cell"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set quarter [expr {[llength $xs] / 4}]
set lx [lindex $xs $quarter]
set ux [lindex $xs end-$quarter]
set ly [lindex $ys $quarter]
set uy [lindex $ys end-$quarter]

# groups on a grid over that area
set per_group [expr {[llength $spare_masters] + 1}]
set groups [expr {max(1, int(ceil($cells * $::env(SPARE_PCT) / 100.0 / $per_group)))}]
set columns [expr {int(ceil(sqrt($groups)))}]
set rows [expr {int(ceil(double($groups) / $columns))}]
set tie [$db findMaster $tie_master]
for {set group 0} {$group < $groups} {incr group} {
  set column [expr {$group % $columns}]
  set row [expr {$group / $columns}]
  set x [expr {$lx + ($ux - $lx) * (2 * $column + 1) / (2 * $columns)}]
  set y [expr {$ly + ($uy - $ly) * (2 * $row + 1) / (2 * $rows)}]

  set tie_inst [odb::dbInst_create $block $tie "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie_inst findITerm L] connect $tie_net
  set members [list $tie_inst]
  set index 0
  foreach master_name $spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
    incr index
  }

  # global_connect skips do-not-touch cells, so the supplies are joined here
  # flops stay free of dont_touch, which the clock tree builder refuses
  $tie_net setDoNotTouch 1
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
      }
    }
    if {![is_scan_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
}
utl::info FLW 931 "spares: $groups groups of $per_group cells ([expr {$groups * $per_group}] cells, $cells before) near $::env(SPARE_NEAR)"
