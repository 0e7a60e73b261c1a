# Way partition power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# The M6 straps are the partition's supply pins, for the top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep the default cut pitch on V5
# Its 34 nm cut spacing meets the 33 nm rule of V5. Only the top's M6 to M7
# connection, on V6, needs a wider pitch.
add_pdn_connect -grid core -layers {M5 M6}

# Memory grid
# The M5 straps cross the memories and drop onto their M4 supply pins. A
# pitch of 5 um keeps all four pairs inside the pins' 16.6 um span.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
