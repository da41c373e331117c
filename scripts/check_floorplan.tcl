# Floorplan and scan checks on the placed design
source flow/settings.tcl

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

# Utilization of the floorplan before placement added buffers
puts "Reading $build_dir/floorplan.odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set micron [[$floorplan_db getTech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core [$floorplan_block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * $used / $core_um2}]
check {abs($utilization - 100 * $target_utilization) <= 1.5} [format "floorplan utilization %.2f%% is within 1.5 points of %.0f%%" $utilization [expr {100 * $target_utilization}]]

# The placed design, with the test's edits where given
puts "Reading $build_dir/placed.odb"
read_db $build_dir/placed.odb
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)]} {
    puts "Applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [ord::dbu_to_microns $value] }
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
check {$aspect >= 1.0 && $aspect <= 1.3} [format "die aspect ratio %.3f lies in 1.0 to 1.3" $aspect]

# Macros: place and orientation by role
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] == 8} "eight macros ([llength $macros] found)"
set tolerance 0.06
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    set orient [$inst getOrient]
    set west [expr {$left - $core_left <= $tolerance}]
    set east [expr {$core_right - $right <= $tolerance}]
    set south [expr {$bottom - $core_bottom <= $tolerance}]
    set north [expr {$core_top - $top <= $tolerance}]
    set centre_x [expr {($left + $right) / 2}]
    set middle [expr {($core_left + $core_right) / 2}]
    switch -regexp -matchvar lane -- $name {
        {^u_lane([02])\.} {
            set wanted [expr {[lindex $lane 1] == 0 ? "north" : "south"}]
            check {$west && [set $wanted] && $orient eq "MY"} "$name flush at the $wanted-west corner, MY ($orient)"
        }
        {^u_lane([13])\.} {
            set wanted [expr {[lindex $lane 1] == 1 ? "north" : "south"}]
            check {$east && [set $wanted] && $orient eq "R0"} "$name flush at the $wanted-east corner, R0 ($orient)"
        }
        {^u_enc_k\.} { check {$north && $centre_x < $middle && $orient eq "MY"} "$name north of centre, west of the pair, MY ($orient)" }
        {^u_enc_v\.} { check {$north && $centre_x > $middle && $orient eq "R0"} "$name north of centre, east of the pair, R0 ($orient)" }
        {^u_wbuf0\.} { check {$south && $centre_x < $middle && $orient eq "MY"} "$name south of centre, west of the pair, MY ($orient)" }
        {^u_wbuf1\.} { check {$south && $centre_x > $middle && $orient eq "R0"} "$name south of centre, east of the pair, R0 ($orient)" }
        default { check 0 "$name has a role in the floorplan" }
    }
}

# Keep-outs: no standard cell within the 2 um halo of a macro, every cell placed
set halo 2.0
set intruders 0
set unplaced 0
set macro_boxes [lmap inst $macros { set box [$inst getBBox]; list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach macro_box $macro_boxes {
        lassign $macro_box mx0 my0 mx1 my1
        if {$x0 < $mx1 + $halo - 0.01 && $x1 > $mx0 - $halo + 0.01 && $y0 < $my1 + $halo - 0.01 && $y1 > $my0 - $halo + 0.01} {
            if {$intruders < 5} { puts "  [$inst getName] lies within the halo of a macro" }
            incr intruders
            break
        }
    }
}
check {$unplaced == 0} "every standard cell is placed ($unplaced not)"
check {$intruders == 0} "no standard cell within $halo um of a macro ($intruders found)"

# Pins by edge
set edge_of {}
set pin_y {}
set pin_x {}
set pin_layer_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { check 0 "port $name has a pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { set pin_layer_ok 0; puts "  port $name is on $layer" }
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$y < 1.0} {
        set edge south
    } elseif {$y > $die_height - 1.0} {
        set edge north
    } elseif {$x < 1.0} {
        set edge west
    } elseif {$x > $die_width - 1.0} {
        set edge east
    } else {
        set edge inside
    }
    dict set edge_of $name $edge
    dict set pin_x $name $x
    dict set pin_y $name $y
}
check $pin_layer_ok "every signal pin is on M2 to M7"
foreach {pattern wanted} {axi_* south enc_* north ctc_* east apb_* west rst_n west scan_* west test_mode west clk south} {
    set wrong {}
    dict for {name edge} $edge_of {
        if {[string match $pattern $name] && $edge ne $wanted} { lappend wrong "$name ($edge)" }
    }
    check {![llength $wrong]} "ports $pattern on the $wanted edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}
set apb_low 1e9
set test_high -1e9
dict for {name y} $pin_y {
    if {[string match apb_* $name]} { set apb_low [expr {min($apb_low, $y)}] }
    if {[regexp {^(rst_n|scan_.*|test_mode)$} $name]} { set test_high [expr {max($test_high, $y)}] }
}
check {$test_high < $apb_low} "reset and test pins lie south of the APB group"
set southwest_macro_right $core_left
foreach macro_box $macro_boxes {
    lassign $macro_box mx0 my0 mx1 my1
    if {$mx0 - $core_left <= $tolerance && $my0 - $core_bottom <= $tolerance} { set southwest_macro_right $mx1 }
}
check {[dict exists $pin_x clk] && [dict get $pin_x clk] <= $southwest_macro_right + 5.0} "clk pin at the southwest corner, within 5 um of the corner macro"

# Routing layers of the flow
check {[lindex $signal_layers end] eq "M7" && [lindex $clock_layers end] eq "M7"} "signal and clock routing end on M7 ($signal_layers, $clock_layers)"
check {[lindex $signal_layers 0] in {M1 M2} && [lindex $clock_layers 0] in {M1 M2 M3 M4}} "routing starts at M1 to M4"

# Scan chains, once scan flops are in the netlist
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {![llength $scan_flops]} {
    puts "note: no scan flops in the placed design yet, so no chain is traced"
} else {
    # Trace each chain back from scan_out through buffers and inverters to scan_in
    proc driver_of {iterm_or_bterm} {
        set net [$iterm_or_bterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach driver [$net getITerms] { if {[$driver isOutputSignal]} { return [list inst $driver] } }
        foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list port $port] } }
        return {}
    }
    set chained 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set source [driver_of $bterm]
        set length 0
        set last {}
        while {[llength $source] && [lindex $source 0] eq "inst"} {
            set inst [[lindex $source 1] getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {$last eq ""} { set last [$inst getName] }
                incr length
                set source [driver_of [$inst findITerm SI]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set source [driver_of [$inst findITerm A]]
            } else {
                break
            }
        }
        set head [expr {[llength $source] && [lindex $source 0] eq "port" ? [[lindex $source 1] getName] : "none"}]
        check {$head eq "scan_in\[$chain\]" && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops, head $head)"
        check {![string match *first_stage* $last]} "chain $chain does not end on a synchronizer's first stage ($last)"
        incr chained $length
    }
    check {$chained == [llength $scan_flops]} "every scan flop is on a chain ($chained of [llength $scan_flops])"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
