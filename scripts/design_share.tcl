# SLVT share and utilization of a placed or routed design
source flow/settings.tcl

# Inputs: database, report file, and the utilization window in percent
foreach name {SHARE_DB SHARE_REPORT UTIL_MIN_PCT UTIL_MAX_PCT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set database $::env(SHARE_DB)
set report_file $::env(SHARE_REPORT)
set util_min $::env(UTIL_MIN_PCT)
set util_max $::env(UTIL_MAX_PCT)
if {![file exists $database]} { fail "no database $database" }
foreach value [list $util_min $util_max] {
    if {![string is double -strict $value]} { fail "utilization bound $value is not a number" }
}
read_db $database
# A test case may edit the design first, to show that the check fails
if {[info exists ::env(SHARE_EDIT)]} {
    puts "Editing the design with $::env(SHARE_EDIT)"
    source $::env(SHARE_EDIT)
}
set block [ord::get_db_block]

# Count logic cells by threshold voltage; taps, fill and decaps are physical only
set counts [dict create L 0 SL 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        if {[string match TAPCELL* $name]} { set cell_area [expr {$cell_area + $area}] }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} { set flavour other }
    dict incr counts $flavour
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if {$total == 0} { fail "no logic cells in $database" }
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# With a netlist given, utilization counts that netlist's standard cells (the synthesis that sized the outline),
# with the database's taps and macros. The floorplan database has lost the buffers that ABC added for its own load
# model, so its own count reads lower than the outline's rule.
set netlist_area ""
if {[info exists ::env(UTIL_NETLIST)]} {
    set netlist $::env(UTIL_NETLIST)
    if {![file exists $netlist]} { fail "no netlist $netlist" }
    set db [ord::get_db]
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set netlist_area 0.0
    set netlist_cells 0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $line -> cell]} continue
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { fail "netlist cell $cell is not in the library" }
        set netlist_area [expr {$netlist_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr netlist_cells
    }
    close $channel
    if {$netlist_cells == 0} { fail "no standard cells read from $netlist" }
    puts [format "Netlist %s: %d standard cells, %.1f um2" [file tail $netlist] $netlist_cells $netlist_area]
    puts [format "Database: standard cells and taps %.1f um2 (after the flow's edits)" $cell_area]
    set util_pct [expr {100.0 * ($netlist_area + $tap_area + $macro_area) / $core_area}]
}

set channel [open $report_file w]
puts $channel "# SLVT share and utilization, [file tail $database]"
puts $channel "cells_lvt [dict get $counts L]"
puts $channel "cells_slvt [dict get $counts SL]"
puts $channel "cells_other [dict get $counts other]"
puts $channel [format "slvt_share_pct %.2f" $slvt_pct]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
if {$netlist_area ne ""} { puts $channel [format "netlist_cell_area_um2 %.1f" $netlist_area] }
puts $channel [format "utilization_pct %.2f" $util_pct]
close $channel
puts [format "Cells: LVT %d, SLVT %d, other %d; SLVT share %.2f%% (limit %d%%)" [dict get $counts L] [dict get $counts SL] [dict get $counts other] $slvt_pct $vt_fast_cap_pct]
puts [format "Utilization %.2f%% (window %s to %s%%)" $util_pct $util_min $util_max]

set failures {}
if {[dict get $counts other] > 0} { lappend failures "[dict get $counts other] cells of neither LVT nor SLVT" }
if {$slvt_pct > $vt_fast_cap_pct} { lappend failures [format "SLVT share %.2f%% over %d%%" $slvt_pct $vt_fast_cap_pct] }
if {$util_pct < $util_min || $util_pct > $util_max} { lappend failures [format "utilization %.2f%% outside %s to %s%%" $util_pct $util_min $util_max] }
if {[llength $failures] > 0} {
    foreach failure $failures { puts "SHARE FAIL: $failure" }
    exit 1
}
puts "SHARE PASS"
