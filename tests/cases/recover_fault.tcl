# Faulty recovery step

# Delay the three register inputs with the least setup slack
# The step runs when the recovery reports its last summary, after its own
# steps and ahead of its check, and puts four buffers in front of each input.
# No step of the recovery undoes a buffer that it did not remove, so the
# check must stop on these inputs.
proc delay_registers {} {
  set inputs {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e30} continue
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} continue
    lappend inputs [list $slack [get_full_name $pin]]
  }
  if {[llength $inputs] < 3} {
    error "The faulty step found [llength $inputs] register inputs to delay."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach input [lrange [lsort -real -index 0 $inputs] 0 2] {
    lassign $input slack name
    regsub {/[^/]+$} $name {} cell
    lassign [[[ord::get_db_block] findInst $cell] getLocation] x y
    for {set stage 0} {$stage < 4} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts [format "recover fault: %s from %.1f to %.1f ps" $name $slack [get_property [get_pins $name] slack_max]]
  }
}

rename utl::info fault_info
proc utl::info {tool id message} {
  fault_info $tool $id $message
  if {$tool eq "FLW" && $id == 960 && [string match "After hold repair*" $message]} {
    delay_registers
  }
}
