# Clock root area case

# Build a hub between four partition outlines at the top's places
# The outline's LEF holds the partition's size alone.
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip emt_slice]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 349920 233280]

read_lef $::env(ROOT_AREA_CASE_DIR)/emt_way_outline.lef
set way [$db findMaster emt_way]
foreach name {u_way0 u_way1 u_way2 u_way3} corner {{5940 10800} {238704 10800} {5940 126912} {122064 126912}} {
  set inst [odb::dbInst_create $block $way $name]
  $inst setLocation {*}$corner
  $inst setPlacementStatus LOCKED
}

# Add the hub's rows, R0 and MX in turn
set site {}
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} { set site $found }
}
for {set row 160} {$row < 260} {incr row} {
  odb::dbRow_create $block ROW_$row $site 113400 [expr {$row * 270}] \
    [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL 2280 54
}

# Reserve the area and fix the trunk cells in their slots
set ::env(CLOCK_ROOT_MARGIN) 0.57
source $::env(ROOT_AREA_TCL)
root_area_blockage $block {}
set buffer [$db findMaster BUFx12_ASAP7_75t_R]
set used {}
foreach name {root_buffer arm_u_way0_head_buffer arm_u_way1_head_buffer arm_u_way2_head_buffer
              arm_u_way3_head_buffer branch_buffer} slot {root head_0 head_1 head_2 head_3 branch} {
  place_in_slot $block [odb::dbInst_create $block $buffer clock_$name] $slot
  lappend used $slot
}
for {set k 0} {$k < 7} {incr k} {
  place_in_slot $block [odb::dbInst_create $block $buffer clock_delay_buffer_$k] delay_$k
  lappend used delay_$k
}
root_area_blockage $block $used

# Spoil the case as asked
switch $::env(ROOT_AREA_FAULT) {
  none {}
  placed {
    [$block findInst clock_delay_buffer_3] setPlacementStatus PLACED
  }
  outside {
    set inst [$block findInst clock_branch_buffer]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 40 * 270}]
    $inst setPlacementStatus FIRM
  }
  intruder {
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] intruder_buffer]
    lassign [[$block findInst clock_root_buffer] getLocation] x y
    $inst setLocation [expr {$x - 540}] $y
    $inst setPlacementStatus PLACED
  }
  default {
    utl::error FLW 1028 "Unknown fault $::env(ROOT_AREA_FAULT)."
  }
}
puts "root area case: fault $::env(ROOT_AREA_FAULT)"
check_root_area $block
puts "ROOT AREA CASE PASS"
