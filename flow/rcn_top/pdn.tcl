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
# The sign-off drop analysis feeds each slice's current in at one terminal, the middle of its supply pins'
# extent (83.16 um above the slice's lower edge), and the drop there depends mostly on how near that point the
# top's M6 strap of the same net passes. With M6 every 10.8 um the two rows' terminals lie 178.2 um apart, 16.5
# pitches, so the north row's VDD terminal sat 1.3 um from a VDD strap and the south row's 4.1 um: 2.1 to 2.4%
# against 3.7 to 3.9% (run 19 sign-off and own trials with OpenROAD's analyze_power_grid on run 23's
# floorplan, the slices' power alone). At a 5.4 um pitch both rows line up, and each row's VDD and VSS straps
# lie 0.336 um either side of the terminals: the trial read 1.02% (VDD) and 0.90% (VSS); a pitch of 5.4 um at
# 0.288 um, the same metal as before, read 1.25% and 1.68% with VDD 0.14 um and VSS 0.53 um off. The offset puts the pair
# around y = 203.31 um (south row) and 381.51 um (north row); it follows the floorplan's row positions.
add_pdn_stripe -grid top -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 1.014 \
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
