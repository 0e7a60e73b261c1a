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
# M8 and M9 carry power alone, so both are drawn at the kit's widest strap of
# 2 um, and M8 close to its 1 um spacing for wide metal. The upper part of
# square C lies above the last bump row and is fed through M9 and M7 from
# below, and VSS has the longer way there, so its M8 rows run through the bump
# rows. Each rail's M9 straps repeat at a third of the 50 um bump pitch, so that
# every bump lands on one; at a fifth, a VSS strap would end 15 nm from the notch.
# M7 runs each rail every 5.4 um, so that no point of a partition's M6 pin lies
# more than 2.7 um from a via down to it; the layer's signals use 4% of it.
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid slice -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 6.25
add_pdn_stripe -grid slice -layer M9 -width 2.0 -spacing 6.333 -pitch 16.667 -offset 4.167 \
  -starts_with POWER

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

# Reach the memories' M4 supply pins through their own M5 straps
# A register file is 8.36 um wide, so the hub's M5 straps crossed it once or
# twice a rail, and its whole current ran through them. Straps every 1.08 um
# a rail cross its pins eight times.
# The grid's halo ends a row short of the rows' edge above and below, so that
# the hub's straps cross the last rail beside the memory and via onto it. With
# the rows' own halo, the command FIFO, whose edge lies on a row boundary, cut
# the straps on its VSS rail below and left that rail without a via for 27 um.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeregfile_.*} \
  -halo [list $::env(MACRO_ROWS_HALO_X) [expr {$::env(MACRO_ROWS_HALO_Y) - $row_height}]]
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
