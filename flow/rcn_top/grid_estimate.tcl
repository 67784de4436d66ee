# Own estimate of the top grid's static drop at the slices' supply terminals, for choosing the grid at the
# floorplan: OpenROAD's analyze_power_grid on a database with the grid built (2_floorplan.odb or later), each
# slice instance drawing GRID_SLICE_MW and nothing else drawing current, fed over the top's M7 supply pins.
# It is an estimate for floorplanning, not a sign-off check: the top's own cells are left out, and the layer
# and via resistances are those that the kit's sign-off drop analysis applies (ohm per square and per cut).
#   GRID_ODB, GRID_NET (VDD or VSS), GRID_SLICE_MW, GRID_OUT (stem of the voltage file)
foreach name {GRID_ODB GRID_NET GRID_SLICE_MW GRID_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rcn_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(GRID_SLICE_MW) / 1000.0}]
    incr slices
  }
}
if {$slices != 8} {
  puts "Error: $slices slice instances in $::env(GRID_ODB), not 8"
  exit 1
}
analyze_power_grid -net $::env(GRID_NET) -voltage_file $::env(GRID_OUT).voltage.csv
