source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shapes [open $::env(OBJECTS_DIR)/3_place_shapes.txt w]

proc box_line { kind box } {
  upvar 1 dbu dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# units by instance name
set units {
  g_input* input
  g_egress*u_arbiter* arbiter
  g_egress*u_merge* merge
  g_egress*u_output* output
  u_fence_tracker* fence
  u_registers* registers
  u_reset_control* registers
  spare_* spare
}
puts $shapes [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts $shapes [box_line slice [$inst getBBox]]
    continue
  }
  set kind other
  foreach {pattern unit} $units {
    if { [string match $pattern [$inst getName]] } {
      set kind $unit
      break
    }
  }
  puts $shapes [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $shapes [box_line pin [$bpin getBBox]]
  }
}
close $shapes
