set corner $::env(VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set database $::env(SLICE_DATABASE)

# libraries of one corner
switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  typ { set libraries $::env(TC_NLDM_LIB_FILES) }
}
# The slice is built with SLVT cells too, which the top's own cell set leaves
# out. Without their Liberty those cells are black boxes and every path
# through one is missing from the model.
foreach library [lsearch -all -inline $libraries *_RVT_*] {
  set slvt [string map {_RVT_ _SLVT_} $library]
  if { $slvt ni $libraries } {
    lappend libraries $slvt
  }
}
# the SRAMs have typical views only
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries {
  read_liberty $library
}

read_db $database

# every cell with signal pins needs a Liberty view
set checked [dict create]
set blind [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $checked $name] } {
    set signals [lmap mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } continue
      set mterm
    }]
    dict set checked $name [expr { [llength $signals] && [get_lib_cells -quiet $name] eq "" }]
  }
  if { [dict get $checked $name] } {
    dict incr blind $name
  }
}
if { [dict size $blind] } {
  error "slice views: [tcl::mathop::+ {*}[dict values $blind]] cells of [dict size $blind] types have no Liberty: [dict keys $blind]"
}
source $::env(LAYER_PARASITICS_FILE)

# The view's constraints hold the clock alone. A driving cell on the clock
# port would be counted into every arc of the model.
read_sdc $::env(RCN_FLOW_DIR)/rcn_slice_view.sdc
set spef [file rootname $database].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { [regexp {^[4-6]_} [file tail $database]] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rcn_slice_$corner $views/rcn_slice_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/rcn_slice.lef
}
puts "slice views: $corner from $database, parasitics [expr { [file exists $spef] ? $spef : "estimated from placement" }]"
