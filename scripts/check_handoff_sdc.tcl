# Hand-off constraints read back

set sdc $::env(HANDOFF_SDC)
set mode $::env(SDC_MODE)
set platform $::env(PLATFORM_DIR)
set failures {}
puts "handoff sdc $mode: checking $sdc"

# Stop at a file that is missing or empty
if {![file isfile $sdc] || [file size $sdc] == 0} {
    puts "handoff sdc $mode: FAIL: $sdc is missing or empty"
    exit 1
}

# Find lines that tie the file to this machine
# Chip integration has neither the sign-off helper nor this machine's tools,
# so the file may name no absolute path, source no file and read no
# environment variable.
set channel [open $sdc]
set number 0
set tied 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {(^|[\s\{\["'])/[A-Za-z0-9_.+-]+/} $line] || [regexp {(^|[\s;\[])source\s} $line]
            || [regexp {env\(} $line]} {
        if {[incr tied] <= 5} {
            puts "handoff sdc $mode: line $number: [string range $line 0 119]"
        }
    }
}
close $channel
puts "handoff sdc $mode: $number lines, $tied tied to this machine"
if {$tied > 0} {
    lappend failures "$tied lines name a path, a sourced file or the environment"
}

# Read the kit's slow cells, the level's macros and its routed netlist
foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach library $::env(MACRO_LIBS) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Read the file and keep every message the timer gives on it
sta::redirect_string_begin
set read_status [catch {read_sdc $sdc} read_error]
set messages [sta::redirect_string_end]
if {$read_status} {
    append messages "\n$read_error"
}
set complaints 0
foreach line [split $messages "\n"] {
    if {[regexp -nocase {warning|error} $line] && [incr complaints] <= 5} {
        puts "handoff sdc $mode: $line"
    }
}
puts "handoff sdc $mode: $complaints warnings and errors on reading"
if {$complaints > 0 || $read_status} {
    lappend failures "the timer complained $complaints times on reading the file"
}
if {[llength [all_clocks]] == 0} {
    lappend failures "no clock defined"
}

# Time the level on its routed wires
read_spef $::env(SPEF)
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e30} {
        lappend failures "no $check path timed"
    }
}
puts [format "handoff sdc %s: worst slack setup %.1f ps, hold %.1f ps, clocks %s" $mode $setup $hold \
    [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }]]

if {[llength $failures] > 0} {
    puts "handoff sdc $mode: FAIL: [join $failures {; }]"
    exit 1
}
puts "handoff sdc $mode: PASS"
