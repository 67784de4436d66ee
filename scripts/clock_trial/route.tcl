read_db $::env(TRUNK_DB)
set_routing_layers -signal M2-M7 -clock $::env(TRUNK_LAYERS)
read_guides $::env(TRUNK_GUIDE)
detailed_route -output_drc $::env(TRUNK_OUT)/drc.rpt -verbose 0
write_db $::env(TRUNK_OUT)/trunk_route.odb
# the sign-off extraction: OpenRCX with the platform's rules and the cut resistances it sets
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TRUNK_OUT)/trunk.spef
