# Hub decoupling

set block [ord::get_db_block]
set ways [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_way"} continue
  $inst getName
}]]
set hub_left [[[$block findInst [lindex $ways 0]] getBBox] xMax]
set hub_right [[[$block findInst [lindex $ways 1]] getBBox] xMin]
set hub_top [[[$block findInst [lindex $ways 3]] getBBox] yMin]

# Open the clock root's area to fill
# Fill cells stay out of a hard placement blockage, and the wells of the
# trunk cells in the area then reach no tap (run emt_slice-1300-route-9
# failed LVS so). Placement is over by now, so the area's blockage goes and
# the decap and fill close its rows.
if {$::env(CLOCK_ROOT_AREA)} {
  source [file join [file dirname [info script]] root_area.tcl]
  lassign [root_area_box $block] x0 y0 x1 y1
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  utl::info FLW 1033 "Opened the clock root area to fill: $opened blockage pieces removed."
}

# Fill the free rows with decap cells
# The placer must close every gap, so the narrowest filler comes too. Only
# decap cells inside the hub are kept, and the rest of the rows take fill
# after routing.
filler_placement -prefix HUB_DECAP_ {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* \
  DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set kept 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match HUB_DECAP_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {![string match DECAP* [[$inst getMaster] getName]] || [$box xMin] < $hub_left \
      || [$box xMax] > $hub_right || [$box yMax] > $hub_top} {
    odb::dbInst_destroy $inst
    continue
  }
  incr kept
  set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
global_connect
utl::info FLW 994 [format "Hub decap: %d cells, %.1f um2." $kept $area]
