# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M6 and M7 run over the whole die, slices included, and the M7 straps are
# the block's supply pins. M1, M2 and M5 stay in the top's own rows.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The sign-off drop analysis feeds each slice's current in at the middle of its M5 straps, from where it
# runs along the nearest M6 strap to the M7 straps. With M6 at 0.288 um and M7 every 21.6 um, run 18
# dropped 5.3% there; M7 every 10.8 um and M6 twice as wide quarter the M6 path's resistance and halve
# its current.
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, below the 45 nm spacing of the rule deck
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# slices
# Each slice's M5 straps are its supply pins, joined to the M6 straps above.
define_pdn_grid -name slices -macro -cells rcn_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}
