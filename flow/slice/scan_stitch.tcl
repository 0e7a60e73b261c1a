# Top scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Return the single load of a net, or NULL
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] <= 1} {
    return [lindex $loads 0]
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

# Return the clock port behind a clock pin
# The walk goes back through clock gates, buffers and inverters.
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage may start a chain but never end one
proc is_first_stage {inst} {
  regexp {\.stage1(\\?\[|\$|$)} [$inst getName]
}

# Order flops in a serpentine over bands of 5.4 um
# Even bands run left to right and odd bands right to left, so that links
# stay short and the chains start near the south pins.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }
}

# Stitch one chain from scan_in[index] to scan_out[index]
proc stitch_chain {block index members} {
  # Swap a synchronizer's first stage at the end with the nearest other flop
  set last [expr {[llength $members] - 1}]
  if {[is_first_stage [lindex $members $last]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![is_first_stage [lindex $members $i]]} {
        set other [lindex $members $i]
        lset members $i [lindex $members $last]
        lset members $last $other
        break
      }
    }
  }
  if {[is_first_stage [lindex $members end]]} {
    utl::error FLW 1010 "Chain $index can only end on a synchronizer's first stage."
  }

  # Find the net behind the scan input and its port buffer
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set source [$input_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $source
  }
  set load [single_load $source]
  if {$load ne "NULL" && [is_buffer [$load getInst]]} {
    set source [[[$load getInst] findITerm Y] getNet]
  } else {
    # Buffer a scan input that reaches no logic in the RTL
    # Port buffering passes by an input without loads, and a chain whose first
    # flop lies near its pin would then meet the port with no buffer.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_${index}_buffer"]
    set pin_box [[lindex [$input_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm Y] connect $source
    utl::info FLW 1014 "Buffered scan_in\[$index\], which had no port buffer."
  }

  # Link each flop's SI to the output before it
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # Drive the scan output in place of its tie
  set output_port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$output_port getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set sink_pin [[$driver getInst] findITerm A]
    set tie_net [$sink_pin getNet]
    $sink_pin disconnect
    $sink_pin connect $source
  } else {
    set tie_net $port_net
    $output_port disconnect
    $output_port connect $source
  }

  # Remove the tie cell once it drives nothing
  # The tie net also holds constant inputs of the partitions.
  if {[load_count $tie_net] == 0} {
    set tie [net_driver $tie_net]
    if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  } elseif {$tie_net eq $port_net} {
    # Rename a tie net that keeps the port's name, which would otherwise
    # stand for the port when written out
    $tie_net rename "scan_tie_$index"
  }

  utl::info FLW 1011 "Scan chain $index: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}

# Sort the scan flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    core_clk { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { utl::error FLW 1012 "Scan flop [$inst getName] has no clock port behind it." }
  }
}
utl::info FLW 1013 "[llength $core_flops] core_clk and [llength $register_flops] reg_clk scan flops."

# Return the clock gate behind a flop's clock net, or none
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return none
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Order the core flops by clock gate, then by place
# A link between flops of two gates is timed across two gated branches that
# part at the top's branch buffer, so little of their early and late spread
# is credited back, and hold repair padded about 2,000 such links in the
# overflow bank. Each gate's flops therefore follow one another, in their
# serpentine order, and a chain crosses from one gate to the next only once.
set band [expr {round(5.4 * $dbu)}]
set groups [dict create]
foreach inst [serpentine $core_flops $band] {
  dict lappend groups [clock_gate_of [[$inst findITerm CLK] getNet]] $inst
}
utl::info FLW 1015 "[dict size $groups] clock groups in the core chains."

set ordered [concat {*}[dict values $groups]]
set ungated [dict get $groups none]

# Return the candidate nearest to a flop
proc nearest {candidates inst} {
  lassign [$inst getLocation] x y
  set best {}
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate]
    }
  }
  lindex $best 1
}

# Cut the core flops into chains 16 to 19 of equal length
# The first and last flop of a chain are port registers of scan_in and
# scan_out, which must lie within the port skew of the other port registers,
# and a flop behind the merge's input gate came 42.7 ps early there against
# 41.7 ps allowed (run emt_slice-route-10a). Each chain therefore starts and
# ends on the ungated flop nearest to its first and last member.
set count [llength $ordered]
set pool [lmap inst $ungated {
  if {[is_first_stage $inst]} continue
  set inst
}]
set chains {}
for {set c 0} {$c < 4} {incr c} {
  set first [expr {($c * $count) / 4}]
  set last [expr {(($c + 1) * $count) / 4 - 1}]
  set members [lrange $ordered $first $last]
  set head [nearest $pool [lindex $members 0]]
  set pool [lsearch -all -inline -not -exact $pool $head]
  set tail [nearest $pool [lindex $members end]]
  set pool [lsearch -all -inline -not -exact $pool $tail]
  lappend chains [list $head $members $tail]
}
set ends [concat {*}[lmap chain $chains {list [lindex $chain 0] [lindex $chain 2]}]]
for {set c 0} {$c < 4} {incr c} {
  lassign [lindex $chains $c] head members tail
  set members [lmap inst $members {
    if {$inst in $ends} continue
    set inst
  }]
  stitch_chain $block [expr {16 + $c}] [concat [list $head] $members [list $tail]]
}

# Stitch the reg_clk flops as chain 20
stitch_chain $block 20 [serpentine $register_flops $band]

# Join the new buffers to the grid
global_connect

# Save the placed and stitched design
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
