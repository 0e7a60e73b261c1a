# Power recovery on the global route

set block [ord::get_db_block]
set setup_floor $::env(RECOVER_SETUP_FLOOR)
set ::setup_floor $setup_floor
set hold_floor $::env(RECOVER_HOLD_FLOOR)
set buffer_pattern $::env(RECOVER_BUFFERS)
global_route -start_incremental

# Estimate the wires of every net afresh
# The estimate from the global routes is redone only for the nets that
# changed, and a net's figures depend on the estimate that came before, so
# within a session they drift from those that a new session reads, by
# several picoseconds on some paths. Starting from the placement estimate
# gives every net the figures of a new session.
proc estimate_routes {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
estimate_routes

# Count cells and area by threshold class
proc threshold_summary {stage} {
  set count [dict create R 0 L 0 SL 0]
  set area [dict create R 0.0 L 0.0 SL 0.0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> class]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  utl::info FLW 960 [format "%s: RVT %d cells %.1f um2, LVT %d cells %.1f um2, SLVT %d cells %.1f um2; setup %.1f ps, hold %.1f ps." \
    $stage [dict get $count R] [dict get $area R] [dict get $count L] [dict get $area L] \
    [dict get $count SL] [dict get $area SL] [worst_slack -max] [worst_slack -min]]
}
set ::block $block
threshold_summary "Before recovery"

# Record the bound of every endpoint
# An endpoint may end at the floor or, if it starts under the floor, at its
# own slack, but not more than 1 ps lower. The estimate loads each net with
# the wires laid beside it, and the clock pins with those beside the tree, so
# the routes of the recovery's own changes move paths and clock arrivals that
# no step changed by up to about a picosecond, which no undo can take back.
set ::tolerance 1.0

# Return whether a figure is a number, since unconstrained ends read INF
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}
set ::bounds [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[finite $slack]} {
    dict set ::bounds [get_full_name $pin] [expr {min($slack, $setup_floor)}]
  }
}
set ::swaps [dict create]
set ::removals [dict create]
set ::unplaced 0

# Record every cell's master
# An endpoint counts as touched by the recovery when its fan-in cone holds
# a cell that the recovery added or changed, or drives a buffer that it
# removed.
set ::start_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
}
set ::after_hold 0

# Hold a cell as built for the recovery alone
# Cells that an earlier step already holds keep that hold afterwards.
set ::held {}
proc hold_cell {inst} {
  if {[$inst isDoNotTouch] || [$inst isFixed]} return
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} return
  $inst setDoNotTouch 1
  lappend ::held $inst
}

# Hold the clock network
# Every buffer, inverter and gate below a clock port keeps its size and
# threshold, so that insertion delay and skew stay as the tree step set them.
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL"} { lappend pending $net }
  }
}
set clock_cells 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
    hold_cell $inst
    incr clock_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# Hold the cells between the ports and their first registers
# The port registers and the logic ahead of them set the level's port
# budgets and, in a partition, the arcs of its timing views, against which
# the other level was built. The walk stops at registers, clock gates and
# macros, which are held where the walk reaches them.
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}
proc hold_forward {nets {buffers_only 0}} {
  set count 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      if {$buffers_only && ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      hold_cell $inst
      incr count
      if {[is_boundary $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}
proc hold_backward {nets} {
  set count 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      hold_cell $inst
      incr count
      if {[is_boundary $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $count
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# RECOVER_TREE_PORTS names the reset and scan enable inputs, which reach
# every register. Only their buffer trees are held, since the gates at
# their ends lie on every register's own paths.
set inputs {}
set trees {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[$bterm getName] in $::env(RECOVER_TREE_PORTS)} {
    lappend trees $net
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $net
  } else {
    lappend outputs $net
  }
}
set port_cells [expr {[hold_forward $inputs] + [hold_backward $outputs] + [hold_forward $trees 1]}]

# Hold the named groups of this level
# RECOVER_KEEP_TO names the pins whose fan-in cones stay as built, back to
# their registers, and RECOVER_KEEP_FROM those whose fan-out cones do.
proc pin_nets {pattern} {
  set nets {}
  foreach pin [get_pins -quiet $pattern] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} { lappend nets $net }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 961 "No pin on a net matches the kept group $pattern."
  }
  return $nets
}
set group_cells 0
foreach pattern $::env(RECOVER_KEEP_TO) {
  incr group_cells [hold_backward [pin_nets $pattern]]
}
foreach pattern $::env(RECOVER_KEEP_FROM) {
  incr group_cells [hold_forward [pin_nets $pattern]]
}
# Hold the cones of endpoints that start under the floor
# Their paths keep what they have: every cell in their fan-in cones stays as
# built, so that the recovery never takes slack from a path that has less
# than the floor.
set under_cells 0
set under_ends 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![finite $slack] || $slack >= $setup_floor} continue
  incr under_ends
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    hold_cell $inst
    incr under_cells
  }
}
utl::info FLW 969 "Held $under_cells cells in the cones of $under_ends endpoints under the setup floor."

utl::info FLW 962 [format "Held for the recovery: %d clock cells, %d port cells, %d cells of kept groups, %d in all." \
  $clock_cells $port_cells $group_cells [llength $::held]]

# Remove buffers that have slack on both sides
# A buffer is a candidate when every path through its driver keeps the
# setup floor and the paths through it keep the hold floor. One buffer a
# driver goes at a time, because the drivers' other loads share the drive.
# Removals whose driver misses the floor or the transition bound, or whose
# loads miss the flow's hold margin, are taken back.
proc remove_slack_buffers {pattern} {
  set block $::block
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp $pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    set name [$inst getName]

    # Leave a buffer that took the loads of an earlier removal, whose put-back
    # looks for it as the driver
    if {[dict exists $::removals $name/Y]} continue
    set input_net [get_nets -of_objects [get_pins $name/A]]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} continue

    # Leave a buffer beside a held cell, whose load it sets
    set beside 0
    foreach pin [concat $driver $loads] {
      set neighbour [$block findInst [get_full_name [get_cells -quiet -of_objects $pin]]]
      if {$neighbour eq "NULL" || [$neighbour isDoNotTouch]} { set beside 1 }
    }
    if {$beside} continue
    set setup [get_property $driver slack_max]
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$setup < $::setup_floor || $hold < $::hold_floor} continue
    set key [get_full_name $input_net]
    if {[dict exists $candidates $key] && [lindex [dict get $candidates $key] 0] >= $setup} continue
    lassign [$inst getLocation] x y
    set slew_bound [expr {max([get_property $driver slew_max], $::env(RECOVER_MAX_SLEW))}]
    dict set candidates $key [list $setup $name $master $x $y [get_full_name $driver] \
      [lmap load $loads {get_full_name $load}] $slew_bound]
  }

  # Keep a buffer whose driver is another candidate, so that no chain goes whole
  set names [dict create]
  foreach entry [dict values $candidates] {
    dict set names [lindex $entry 1] 1
  }
  dict for {key entry} $candidates {
    regsub {/[^/]+$} [lindex $entry 5] {} driver_inst
    if {[dict exists $names $driver_inst]} {
      dict unset candidates $key
    }
  }
  # Try the removals without touching a route
  # Each candidate's loads move onto its driver's net while the buffer and
  # its nets stay in place, and a removal that fails moves them back. Nets
  # whose pins come back keep the routes that they had, where a buffer put
  # back anew would come on new nets that the router lays again, on other
  # layers. The trial is judged again after each round of failures, since a
  # failure can take another candidate's path with it.
  set trials {}
  foreach entry [dict values $candidates] {
    lassign $entry setup name master x y driver loads
    lappend trials [list $entry [get_pins $driver] [get_pins $loads]]
    move_loads $entry A
  }
  set restored 0
  while {1} {
    estimate_routes
    set kept {}
    set failed {}
    foreach trial $trials {
      lassign $trial entry driver loads
      set ok [expr {[get_property $driver slack_max] >= $::setup_floor
        && [get_property $driver slew_max] <= [lindex $entry 7]}]
      foreach pin $loads {
        set hold [get_property $pin slack_min]
        if {[finite $hold] && $hold < $::env(HOLD_SLACK_MARGIN)} { set ok 0 }
      }
      if {$ok} { lappend kept $trial } else { lappend failed $trial }
    }
    if {[llength $failed] == 0} break
    foreach trial $failed {
      move_loads [lindex $trial 0] Y
      incr restored
    }
    set trials $kept
  }
  set removed [lmap trial $trials {lindex $trial 0 1}]
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  foreach trial $trials {
    set entry [lindex $trial 0]
    dict lappend ::removals [lindex $entry 5] $entry
  }
  utl::info FLW 963 [format "Removed %d buffers of %d candidates named %s; %d put back." \
    [llength $removed] [expr {[llength $removed] + $restored}] $pattern $restored]
}

# Move a candidate's loads onto the net of one pin of its buffer
proc move_loads {entry pin} {
  lassign $entry setup name master x y driver loads
  set net [[[$::block findInst $name] findITerm $pin] getNet]
  foreach load $loads {
    set iterm [$::block findITerm $load]
    $iterm disconnect
    $iterm connect $net
  }
}

# Return the database name of a driver pin's cell
# Timing names escape the brackets of register names, and the database's
# do not.
proc driver_instance {driver} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
  expr {$inst eq "NULL" ? $driver : [$inst getName]}
}

# Put a removed buffer back where it stood
proc put_back {entry} {
  lassign $entry setup name master x y driver loads
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins [get_pins -quiet $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  if {$::after_hold} {
    set ::unplaced 1
  }
}

# List the endpoints under their bound, the worst first
proc late_endpoints {} {
  set late {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $::bounds $name]} continue
    set slack [get_property $pin slack_max]
    if {[finite $slack] && $slack < [dict get $::bounds $name] - $::tolerance} {
      lappend late [list $slack $pin $name]
    }
  }
  lsort -real -index 0 $late
}

# Undo the recovery's own changes on an endpoint's worst path
# The cells of the path come first, from the endpoint towards the start,
# then the drivers of their other inputs, whose transitions reach the path.
# Thresholds go back first, then the removals whose driver feeds a cell of
# the path, then the sizes, which need legalizing. The check follows each
# swap, and the undo stops once the endpoint meets its bound. A hold buffer,
# a moved cell or a net routed again cannot be undone, so such a path is
# restored through the changes around it.
proc restore_path {pin bound} {
  set end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$end eq ""} { return 0 }
  set cells {}
  foreach point [$end points] {
    regsub {/[^/]+$} [get_full_name [$point pin]] {} cell
    if {$cell ni $cells} { lappend cells $cell }
  }
  set beside {}
  set drivers {}
  foreach cell $cells {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set name [[$other getInst] getName]
        set driver $name/[[$other getMTerm] getName]
        if {[dict exists $::removals $driver] && $driver ni $drivers} { lappend drivers $driver }
        if {$name ni $cells && $name ni $beside} { lappend beside $name }
      }
    }
  }
  set restored 0
  foreach full {0 1} {
    if {$full} {
      foreach driver $drivers {
        foreach entry [dict get $::removals $driver] {
          put_back $entry
          incr restored
        }
        dict unset ::removals $driver
      }
      if {$restored > 0} { return $restored }
    }
    foreach cell [concat [lreverse $cells] $beside] {
      if {![dict exists $::swaps $cell]} continue
      lassign [dict get $::swaps $cell] original changed
      set inst [$::block findInst $cell]
      set current [[$inst getMaster] getName]
      if {$current ne $changed} {
        dict unset ::swaps $cell
        continue
      }
      if {$full} {
        set target $original
        set ::unplaced 1
        dict unset ::swaps $cell
      } else {
        regsub {_[A-Z]+$} $current [regsub {^.*(_[A-Z]+)$} $original {\1}] target
        if {$target eq $current || [[ord::get_db] findMaster $target] eq "NULL"} continue
        dict set ::swaps $cell [list $original $target]
      }
      $inst swapMaster [[ord::get_db] findMaster $target]
      incr restored
      if {[get_property $pin slack_max] >= $bound} { return $restored }
    }
  }
  if {$restored > 0} { return $restored }

  # Undo every change in the endpoint's fan-in cone
  # A removal's wire and transition can reach the path from cells beside
  # it, as on the 1.2 GHz top's park hits, which ended 2.1 ps under their
  # bound with nothing left to undo on their worst paths.
  set cone [dict create]
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} { dict set cone [$inst getName] 1 }
  }
  foreach cell [dict keys $::swaps] {
    if {![dict exists $cone $cell]} continue
    lassign [dict get $::swaps $cell] original changed
    dict unset ::swaps $cell
    set inst [$::block findInst $cell]
    if {[[$inst getMaster] getName] ne $changed} continue
    $inst swapMaster [[ord::get_db] findMaster $original]
    set ::unplaced 1
    incr restored
  }
  dict for {driver entries} $::removals {
    if {![dict exists $cone [driver_instance $driver]]} continue
    foreach entry $entries {
      put_back $entry
      incr restored
    }
    dict unset ::removals $driver
  }
  return $restored
}

# Route the changed nets again and time them
proc refresh_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_routes
}

# Restore the paths that a step took under their bound
# Each pass routes the changed nets again before it looks, since the
# estimates of a net whose pins moved lag until it is routed.
proc keep_bounds {step {refresh refresh_routes}} {
  $refresh
  set restored 0
  for {set pass 0} {$pass < 12} {incr pass} {
    set count 0
    foreach entry [late_endpoints] {
      lassign $entry slack pin name
      set bound [dict get $::bounds $name]
      if {[get_property $pin slack_max] >= $bound - $::tolerance} continue
      incr count [restore_path $pin $bound]
    }
    if {$count == 0} break
    incr restored $count
    $refresh
  }
  utl::info FLW 967 [format "%s: %d changes undone, %d endpoints under their bound." \
    $step $restored [llength [late_endpoints]]]
}

# Remove repair buffers ahead of resizing
set ::hold_floor $hold_floor
remove_slack_buffers $buffer_pattern
keep_bounds "Buffer removal"
threshold_summary "After buffer removal"

# Return the worst setup slack through a cell's outputs
proc cell_slack {name} {
  set slack 1e9
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Return whether a cell may be used
proc usable {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} { return 0 }
  }
  return 1
}

# Order the free cells by slack, the most first
proc free_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$inst isFixed] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} continue
    set slack [cell_slack [$inst getName]]
    if {$slack >= $::setup_floor} {
      lappend cells [list $slack $inst]
    }
  }
  lsort -real -decreasing -index 0 $cells
}

# Return a cell's worst output transition
proc cell_slew {name} {
  set slew 0.0
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# Try masters on a cell in turn and keep the first that holds the floor
# The cell's own paths must keep the floor and its transition the bound,
# and the cells that drive it must lose no slack under the floor, since a
# new input load slows them.
proc try_masters {inst masters} {
  set name [$inst getName]
  set original [$inst getMaster]
  set drivers {}
  foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend drivers $driver [expr {min([get_property $driver slack_max], $::setup_floor)}]
    }
  }
  set slew_bound [expr {max([cell_slew $name], $::env(RECOVER_MAX_SLEW))}]
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![usable $master_name]} continue

    # Skip a size that takes more room
    # Some smaller drives are wider cells, which would overlap their
    # neighbours in a stage that legalizes only what it changed.
    if {[$master getWidth] > [$original getWidth]} continue
    $inst swapMaster $master
    set kept [expr {[cell_slack $name] >= $::setup_floor && [cell_slew $name] <= $slew_bound}]
    foreach {driver limit} $drivers {
      if {[get_property $driver slack_max] < $limit} { set kept 0 }
    }
    if {$kept} {
      set first [expr {[dict exists $::swaps $name] ? [lindex [dict get $::swaps $name] 0] : [$original getName]}]
      dict set ::swaps $name [list $first $master_name]
      return 1
    }
  }
  $inst swapMaster $original
  return 0
}

# Size cells down to the floor
# Sizes of one function and flavour differ only in the drive figure of the
# name. The smallest size that may be used is tried first.
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> function drive suffix flavour] && [usable $name]} {
      dict lappend sizes $function$flavour [list $drive $name]
    }
  }
}
set sized 0
foreach entry [free_cells] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> function drive suffix flavour]} continue
  if {![dict exists $sizes $function$flavour]} continue
  set smaller {}
  foreach size [lsort -integer -increasing -index 0 [dict get $sizes $function$flavour]] {
    if {[lindex $size 0] < $drive} { lappend smaller [lindex $size 1] }
  }
  if {[llength $smaller] > 0} {
    incr sized [try_masters $inst $smaller]
  }
}
utl::info FLW 965 "Sized $sized cells down."
keep_bounds "Size recovery"
threshold_summary "After size recovery"

# Swap cells to higher thresholds down to the floor
# The three flavours of a cell share its footprint, so no cell moves.
set swapped 0
foreach entry [free_cells] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem class]} continue
  set masters [expr {$class eq "SL" ? [list ${stem}R ${stem}L] : [list ${stem}R]}]
  incr swapped [try_masters $inst $masters]
}
utl::info FLW 964 "Swapped $swapped cells to a higher threshold."
keep_bounds "Threshold recovery"
threshold_summary "After threshold recovery"

# Remove repair buffers that the smaller cells no longer need
remove_slack_buffers $buffer_pattern
keep_bounds "Second buffer removal"
threshold_summary "After the second buffer removal"

# Repair hold again with the flow's margin, if the recovery took it under
# The hold buffers keep the setup floor, not the flow's setup margin, since
# nothing after them in this stage gives setup back. Hold that still meets
# the margin is left alone, because the tool pads such ends too, and the
# padding's legalization and routes move the timing of paths around them.
if {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::setup_floor
  set ::unplaced 1
}

# Legalize what the recovery changed
# The stage legalizes once at its end, and again after each undo that
# changes a size.
proc legalize_and_route {} {
  if {!$::unplaced} {
    refresh_routes
    return
  }
  set ::unplaced 0
  detailed_placement
  check_placement
  refresh_routes
}
# Put back buffers only where legalization follows
# Hold buffers may now stand where a removed buffer stood.
set ::after_hold 1
set ::unplaced 1
keep_bounds "Hold repair and legalization" legalize_and_route
foreach inst $::held {
  $inst setDoNotTouch 0
}
check_placement
global_route -end_incremental
estimate_routes
threshold_summary "After hold repair"

# Stop if any endpoint that the recovery touched ends under its bound
# An endpoint whose cone the recovery left as it was may still lose a
# little to the routes of changed nets beside its own, which nothing here
# can give back. Such endpoints are listed, and stop nothing.
proc touched {pin} {
  set removed_drivers [dict create]
  dict for {driver entries} $::removals {
    dict set removed_drivers [driver_instance $driver] 1
  }
  foreach cell [get_fanin -to $pin -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {![dict exists $::start_masters $name]} { return "$name added" }
    if {[dict exists $removed_drivers $name]} { return "$name drives a removed buffer" }
    if {[[$inst getMaster] getName] ne [dict get $::start_masters $name]} {
      return "$name changed to [[$inst getMaster] getName]"
    }
  }
  return ""
}
set late {}
set untouched {}
foreach entry [late_endpoints] {
  set reason [touched [lindex $entry 1]]
  if {$reason ne ""} {
    lappend late [concat $entry [list $reason]]
  } else {
    lappend untouched $entry
  }
}
if {[llength $untouched] > 0} {
  set worst [lmap entry [lrange $untouched 0 4] {
    lassign $entry slack pin name
    format "%s %.2f ps (bound %.2f ps)" $name $slack [dict get $::bounds $name]
  }]
  utl::info FLW 968 [format "%d endpoints untouched by the recovery end under their bound, worst: %s." \
    [llength $untouched] [join $worst ", "]]
}
if {[llength $late] > 0} {
  set worst [lmap entry [lrange $late 0 4] {
    lassign $entry slack pin name reason
    format "%s %.2f ps (bound %.2f ps, %s)" $name $slack [dict get $::bounds $name] $reason
  }]
  utl::error FLW 966 [format "%d endpoints end under the setup floor or their slack before the recovery, worst: %s." \
    [llength $late] [join $worst ", "]]
}
