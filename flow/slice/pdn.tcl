# Slice power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add hub rails and straps
define_pdn_grid -name slice -voltage_domains CORE -pins M9
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add straps over the whole die
# M8 is drawn at its widest and densest that the kit allows, because it
# spreads each bump's current over the partitions. Each rail's M9 straps
# repeat at the 50 um bump pitch, so that every bump of the rail lands on one.
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid slice -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 3.125
add_pdn_stripe -grid slice -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5

# Join the layers
# The cut pitches keep the via arrays of the upper layers at the kit's cut
# spacing, which the default arrays break.
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from M7
define_pdn_grid -name way -voltage_domains CORE -macro -cells emt_way \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid way -layers {M6 M7} -cut_pitch 0.078

# Reach the memories' M4 supply pins from the hub's M5 straps
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memory -layers {M4 M5}
