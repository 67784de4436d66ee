set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set views $::env(VIEW_DIR)
set database $::env(VIEW_DATABASE)

# libraries of one corner
switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  typ { set libraries $::env(TC_NLDM_LIB_FILES) }
}
foreach library [concat $libraries [string map [list @CORNER@ $corner] $::env(VIEW_MACRO_LIBS)]] {
  read_liberty $library
}

read_db $database
source $::env(LAYER_PARASITICS_FILE)

# The view's constraints hold the clocks alone. A driving cell on a clock
# port would be counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
set spef [file rootname $database].spef
if { ![file exists $spef] } {
  utl::error FLW 630 "views: no parasitics at $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
puts "views: $name $corner from $database and $spef"
