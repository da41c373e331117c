# Clock insertion and skew at one corner
source flow/settings.tcl

# Inputs: database, corner, stage label and report file
foreach name {CLOCK_DB CLOCK_CORNER CLOCK_STAGE CLOCK_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
set report_file $::env(CLOCK_REPORT)
if {![file exists $database]} { fail "no database $database" }
if {$corner ni {SS TT FF}} { fail "corner must be SS, TT or FF, not $corner" }
set insertion_limit 350.0
set skew_limit 80.0
puts "Clock report of $database at $corner ($stage)"

# Load the design at one corner with the tree propagated
read_db $database
# A test case may edit the design first, to show that the check fails
if {[info exists ::env(CLOCK_EDIT)]} {
    puts "Editing the design with $::env(CLOCK_EDIT)"
    source $::env(CLOCK_EDIT)
}
foreach lib [concat [kit_libs $vt_base $corner] [kit_libs $vt_fast $corner] $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract a routed design, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "Parasitics: extracted from the routing"
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # The extraction stays in the database until it is written and read back: without read_spef the timer sees the
    # pins' load alone (runs 06 and 07 read insertion and skew so, about half the figures with wires).
    set spef_file [file rootname $report_file].spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} else {
    puts "Parasitics: estimated from the placement"
    set_parasitic_estimates
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Arrival of the rising edge at a clock pin
proc arrival_of {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "no clock arrival at [get_full_name $pin]" }
    return $value
}

set channel [open $report_file w]
puts $channel "# Clock insertion and skew, $stage, $corner, [file tail $database]"
puts $channel "clock corner stage registers insertion_ps min_ps mean_ps skew_ps"
set failures {}
foreach clock {clk apb_pclk} {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set arrivals {}
    foreach pin $pins {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        lappend arrivals [arrival_of $pin]
    }
    if {[llength $arrivals] == 0} { fail "no registers on $clock" }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    puts $channel [format "%s %s %s %d %.1f %.1f %.1f %.1f" $clock $corner $stage [llength $arrivals] $latest $earliest $mean $skew]
    puts [format "%-8s %d registers: insertion %.1f ps, earliest %.1f ps, mean %.1f ps, skew %.1f ps" $clock [llength $arrivals] $latest $earliest $mean $skew]
    if {$latest > $insertion_limit} { lappend failures "$clock insertion [format %.1f $latest] ps over $insertion_limit" }
    if {$skew > $skew_limit} { lappend failures "$clock skew [format %.1f $skew] ps over $skew_limit" }

    # Macro clock pins, all on clk, listed apart with their offset from the register mean
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {$clock ne "clk"} continue
        set pin [get_pins "[$inst getName]/clk"]
        set value [arrival_of $pin]
        puts $channel [format "macro %s %s %.1f offset %.1f" $clock [$inst getName] $value [expr {$value - $mean}]]
        puts [format "%-8s macro %-26s %.1f ps (%+.1f from the register mean)" $clock [$inst getName] $value [expr {$value - $mean}]]
        if {$value > $insertion_limit} { lappend failures "[$inst getName] insertion [format %.1f $value] ps" }
    }
}
close $channel

if {[llength $failures] > 0} {
    foreach failure $failures { puts "CLOCK FAIL: $failure" }
    exit 1
}
puts "CLOCK PASS: insertion at most $insertion_limit ps, skew at most $skew_limit ps at $corner"
