# Metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_REACH) * $dbu)}]
set spare_prefix spare_
set refusals {}

proc refuse {line text} {
  lappend ::refusals [expr {$line > 0 ? "line $line: $text" : $text}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Read the edits
# Each line holds one word and its operands. A take gives its reason in
# double quotes, and # starts a comment outside quotes.
proc eco_read {path} {
  set edits {}
  set number 0
  set file [open $path]
  foreach text [split [read $file] "\n"] {
    incr number
    regsub {^(([^"#]|"[^"]*")*)#.*$} $text {\1} text
    set text [string trim $text]
    if {$text eq ""} continue
    if {[regexp {^take\s+(\S+)\s+"([^"]*)"$} $text -> name reason]} {
      if {[string trim $reason] eq ""} {
        refuse $number "take $name gives no reason"
      }
      lappend edits [list $number take $name $reason]
    } elseif {[regexp {^join\s+(\S+)/([^/\s]+)\s+(\S+)$} $text -> name pin net]} {
      lappend edits [list $number join $name $pin $net]
    } elseif {[regexp {^cut\s+(\S+)/([^/\s]+)$} $text -> name pin]} {
      lappend edits [list $number cut $name $pin]
    } elseif {[regexp {^net\s+(\S+)$} $text -> net]} {
      lappend edits [list $number net $net]
    } else {
      refuse $number "cannot read '$text'"
    }
  }
  close $file
  return $edits
}

proc spare_cluster {inst} {
  if {![regexp "^($::spare_prefix\[^_\]+)_(.+)$" [$inst getName] -> cluster role]} {
    return {}
  }
  return [list $cluster $role]
}

proc is_output {iterm} {
  return [expr {[$iterm getIoType] in {OUTPUT INOUT}}]
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Tell whether a spare is free: its inputs on its own cluster's tie nets
# and its outputs open
proc spare_use {inst} {
  lassign [spare_cluster $inst] cluster role
  if {$role in {tie_high tie_low}} {
    return "it is the tie cell of $cluster"
  }
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[is_output $iterm]} {
      if {$net ne "NULL"} {
        return "its $pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      return "its $pin is open"
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [lindex [spare_cluster [$driver getInst]] 0] ne $cluster
          || [lindex [spare_cluster [$driver getInst]] 1] ni {tie_high tie_low}} {
        return "its $pin is on [$net getName]"
      }
    }
  }
  return {}
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
}

proc find_pin {line name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    refuse $line "there is no cell $name"
    return {}
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse $line "[[$inst getMaster] getName] $name has no pin $pin"
    return {}
  }
  return $iterm
}

set edits [eco_read $::env(ECO_FILE)]

# Check every edit against the base before changing anything
# The plan maps each pin to the net that it ends on, or to NULL for a cut,
# and new nets are only named until they are made.
set taken {}
set refused_takes {}
set plan {}
set new_nets {}
foreach edit $edits {
  set rest [lassign $edit line word]
  switch $word {
    take {
      lassign $rest name reason
      set inst [$block findInst $name]
      if {![dict exists $taken $name]} {
        dict set refused_takes $name 1
      }
      if {$inst eq "NULL"} {
        refuse $line "there is no cell $name"
      } elseif {[spare_cluster $inst] eq {} || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        refuse $line "$name is not a spare cell"
      } elseif {[dict exists $taken $name]} {
        refuse $line "$name is taken twice"
      } elseif {[set use [spare_use $inst]] ne {}} {
        refuse $line "$name is not a free spare: $use"
      } else {
        dict set taken $name $reason
        dict unset refused_takes $name
      }
    }
    net {
      lassign $rest net
      if {[$block findNet $net] ne "NULL" || $net in $new_nets} {
        refuse $line "net $net already exists"
      } else {
        lappend new_nets $net
      }
    }
    join - cut {
      lassign $rest name pin net
      if {[dict exists $refused_takes $name]} continue
      set iterm [find_pin $line $name $pin]
      if {$iterm eq {}} continue
      set inst [$iterm getInst]
      set spare [expr {[spare_cluster $inst] ne {}}]
      if {$spare && ![dict exists $taken $name]} {
        refuse $line "$name is a spare that the file does not take"
        continue
      }
      set now [expr {[dict exists $plan $iterm] ? [dict get $plan $iterm] : [net_name [$iterm getNet]]}]
      if {$word eq "cut"} {
        if {$now eq "NULL"} {
          refuse $line "$name/$pin is not connected"
        }
        dict set plan $iterm NULL
        continue
      }
      set found [$block findNet $net]
      if {$found eq "NULL" && $net ni $new_nets} {
        refuse $line "there is no net $net"
        continue
      }
      if {$found ne "NULL" && [$found getSigType] in {POWER GROUND}} {
        refuse $line "$net is a supply net: tie to a cluster's tie net"
        continue
      }
      if {$now ne "NULL" && !($spare && ![is_output $iterm] && ![dict exists $plan $iterm])} {
        refuse $line "$name/$pin is on $now: cut it first"
        continue
      }
      dict set plan $iterm $net
    }
  }
}

# Check the nets that the edits leave
# A joined net keeps one driver and gets a load, no cut pin is left open, and
# a spare flop is clocked from a leaf net of the level's own tree or from a
# clock gate.
proc net_pins {net plan} {
  set pins {}
  if {[set found [$::block findNet $net]] ne "NULL"} {
    foreach iterm [$found getITerms] {
      if {![dict exists $plan $iterm]} {
        lappend pins $iterm
      }
    }
  }
  dict for {iterm target} $plan {
    if {$target eq $net} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set touched {}
dict for {iterm target} $plan {
  if {$target eq "NULL" && ![is_output $iterm]} {
    refuse 0 "[pin_name $iterm] is cut and left open"
  }
  lappend touched [net_name [$iterm getNet]] $target
}
set touched [lsearch -all -inline -not -exact [lsort -unique $touched] NULL]
foreach name $touched {
  set drivers 0
  set loads 0
  foreach iterm [net_pins $name $plan] {
    incr [expr {[is_output $iterm] ? "drivers" : "loads"}]
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      incr [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "loads"}]
    }
  }
  if {$drivers > 1} {
    refuse 0 "net $name gets $drivers drivers"
  } elseif {$drivers == 0 && $loads > 0} {
    refuse 0 "net $name is left without a driver"
  } elseif {$drivers == 1 && $loads == 0 && $name in $new_nets} {
    refuse 0 "net $name drives nothing"
  }
}
dict for {iterm target} $plan {
  set inst [$iterm getInst]
  if {$target eq "NULL" || [spare_cluster $inst] eq {} || ![[$inst getMaster] isSequential]} continue
  if {[[$iterm getMTerm] getName] ne "CLK"} continue
  set net [$block findNet $target]
  set leaf 0
  foreach pattern $::env(ECO_CLOCK_NETS) {
    set leaf [expr {$leaf || [string match $pattern $target]}]
  }
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set leaf [expr {$leaf || [string match $::env(ECO_CLOCK_GATES) [[[$driver getInst] getMaster] getName]]}]
  }
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || !$leaf} {
    refuse 0 "[pin_name $iterm] must join a leaf net of the clock tree or a clock gate's output, not $target"
  }
}
foreach name [dict keys $taken] {
  set inst [$block findInst $name]
  set drives 0
  foreach iterm [signal_pins $inst] {
    if {[is_output $iterm] && [dict exists $plan $iterm] && [dict get $plan $iterm] ne "NULL"} {
      set drives 1
    }
  }
  if {!$drives} {
    refuse 0 "$name is taken but drives nothing"
  }
}

# Check the reach of each spare
# A spare pin must lie within the reach of some other cell's pin on each net
# that it joins, measured along the axes between pin centres. Two pins of one
# spare on one net do not reach each other.
proc pin_place {term} {
  if {[string match *dbBTerm $term]} {
    set box [$term getBBox]
  } else {
    lassign [$term getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {iterm target} $plan {
  if {$target eq "NULL" || [spare_cluster [$iterm getInst]] eq {}} continue
  lassign [pin_place $iterm] x y
  set nearest {}
  set others {}
  foreach other [net_pins $target $plan] {
    if {[$other getInst] ne [$iterm getInst]} {
      lappend others $other
    }
  }
  set net [$block findNet $target]
  if {$net ne "NULL"} {
    lappend others {*}[$net getBTerms]
  }
  foreach other $others {
    lassign [pin_place $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $other]
    }
  }
  if {$nearest eq {}} {
    refuse 0 "[pin_name $iterm] is the only pin of net $target"
    continue
  }
  lassign $nearest distance other
  set other_name [expr {[string match *dbBTerm $other] ? "port [$other getName]" : [pin_name $other]}]
  puts [format "reach %s on %s: %s um to %s" [pin_name $iterm] $target [um $distance] $other_name]
  if {$distance > $reach} {
    refuse 0 [format "%s is %s um from the nearest other pin of net %s (%s), beyond the reach of %s um" \
      [pin_name $iterm] [um $distance] $target $other_name $::env(ECO_REACH)]
  }
}

if {[llength $refusals] > 0} {
  foreach text $refusals {
    puts "ECO refused: $text"
  }
  utl::error FLW 1000 "The ECO $::env(ECO_FILE) is refused on [llength $refusals] counts."
}

if {[llength $touched] > 0} {
  global_route -start_incremental

  # Make the new nets
  foreach name $new_nets {
    odb::dbNet_create $block $name
  }

  # Free the taken spares and their tie nets for the edit
  dict for {name reason} $taken {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [signal_pins $inst] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    utl::info FLW 1001 "$name takes its function: $reason"
  }

  # Cut and join the pins
  dict for {iterm target} $plan {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$target ne "NULL"} {
      $iterm connect [$block findNet $target]
      utl::info FLW 1002 "[pin_name $iterm] joins $target"
    } else {
      utl::info FLW 1003 "[pin_name $iterm] is cut"
    }
  }

  # Keep the taken spares out of later repair, as all spares are
  dict for {name reason} $taken {
    [$block findInst $name] setDoNotTouch 1
  }

  # Take the wires off each touched net
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1004 "Nets to route again: [join $touched {, }]"

  global_route -end_incremental

  # Route the touched nets in detail around the others
  set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set_propagated_clock [all_clocks]
  detailed_route {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 1005 "The ECO leaves unrouted nets."
  }
} else {
  utl::info FLW 1006 "The ECO holds no edit; the base is written as it is."
}

# Write the ECO's database and its summary
set summary [open $::env(REPORTS_DIR)/6_eco.txt w]
puts $summary "eco $::env(ECO_FILE)"
dict for {name reason} $taken {
  puts $summary "spare $name [[[$block findInst $name] getMaster] getName] \"$reason\""
}
foreach name $touched {
  puts $summary "net $name"
}
close $summary
utl::info FLW 1007 [format "ECO: %d spares taken, %d nets routed again." [dict size $taken] [llength $touched]]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
