# Timing ECO on the routed sousse_ard: repair the last setup misses at SS and hold misses at FF on extracted
# parasitics, then route the changed nets again
# ECO_STEP=extract writes the extracted parasitics in a session of its own, since extraction in the editing session
# drops the router's patches from the database it writes. ECO_STEP=repair reads them, one corner at a time.
source flow/settings.tcl
set_thread_count $thread_count

set eco_input $build_dir/route.odb
set eco_output $build_dir/eco.odb
if {[info exists ::env(ECO_INPUT)]} { set eco_input $::env(ECO_INPUT) }
if {[info exists ::env(ECO_OUTPUT)]} { set eco_output $::env(ECO_OUTPUT) }
set output_dir [file dirname $eco_output]
file mkdir $output_dir/reports
set spef_file [file rootname $eco_output]_input.spef
if {![info exists ::env(ECO_STEP)] || $::env(ECO_STEP) ni {extract repair}} { fail "ECO_STEP must be extract or repair" }
set step $::env(ECO_STEP)

read_db $eco_input
suppress_message STA 1212
set block [ord::get_db_block]

if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    exit 0
}

# Read the design at the slow and fast corners, each with the extracted parasitics
if {![file exists $spef_file]} { fail "no parasitics $spef_file" }
read_slow_and_fast
read_built_tree_sdc
set_parasitic_estimates
set_dont_use $dont_use_cells
foreach corner {SS FF} { read_spef -corner $corner $spef_file }

proc slack_report {label} {
    global output_dir
    set channel [open $output_dir/reports/eco_$label.txt w]
    foreach corner {SS FF} {
        foreach {kind flag} {setup -max hold -min} {
            set wns [format %.1f [sta::worst_slack $flag -corner $corner]]
            set tns [format %.1f [sta::total_negative_slack $flag -corner $corner]]
            puts $channel "${kind}_wns_${corner}_ps $wns"
            puts $channel "${kind}_tns_${corner}_ps $tns"
            puts "ECO $label: $kind at $corner WNS $wns ps, TNS $tns ps"
        }
    }
    close $channel
}
slack_report before

# Setup at SS by threshold swaps: each cell of a failing path goes from LVT to SLVT
# Both flavours have one layout but for the implant, so a swap needs no new placement or routing and the extracted
# parasitics stay valid. Run 09's sizing and skew-buffer ECO changed 1,441 cells and its detailed route did not
# converge. Sequential cells and the clock network keep their flavour, so clock-to-output and the tree stay as routed.
proc fast_twin {master_name} {
    global vt_base vt_fast
    if {![regsub "_ASAP7_75t_${vt_base}\$" $master_name "_ASAP7_75t_${vt_fast}" twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}
proc swap_failing_paths {} {
    set swapped 0
    set paths [find_timing_paths -path_delay max -corner SS -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1]
    set seen {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set lib_cell [get_property $cell ref_name]
            if {[string match ICG* $lib_cell] || [string match *DFF* $lib_cell] || [string match SDF* $lib_cell]} continue
            if {[string match DHL* $lib_cell] || [string match DLL* $lib_cell] || [string match fakeram* $lib_cell]} continue
            set twin [fast_twin $lib_cell]
            if {$twin eq ""} continue
            replace_cell $cell $twin
            incr swapped
        }
    }
    return [list [llength $paths] $swapped]
}
set swaps 0
for {set round 1} {$round <= 4} {incr round} {
    lassign [swap_failing_paths] failing swapped
    incr swaps $swapped
    puts [format "ECO swap round %d: %d failing endpoints at SS, %d cells to SLVT, setup WNS now %.1f ps" \
        $round $failing $swapped [sta::worst_slack -max -corner SS]]
    if {$failing == 0 || $swapped == 0} break
}
set slvt 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
puts [format "ECO: %d cells swapped to SLVT, %d SLVT cells in all" $swaps $slvt]
slack_report swapped
# The paths that the swaps left, for the record
report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/eco_setup_paths.txt

# Each instance's cell and place before the edits
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set cells_before [llength [$block getInsts]]
set net_pins {}
foreach net [$block getNets] { dict set net_pins [$net getName] [llength [$net getITerms]] }

# Hold at FF and the electrical limits by buffers, which need placement and routing
# The functional SDC holds scan_en low, which hides the chains' QN to SI paths; their setup is left to the shift mode.
# scan_en stays free for the electrical repair, as after the tree.
remove_fillers
# The routing's own layers and adjustment (flow/route.tcl), or the incremental global route reads other resources
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
time_reset_removal
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

# Legalize only new and resized cells: every cell left unchanged is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y status
    if {[[$inst getMaster] getName] ne $master || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
set touched {}
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y status
        lassign [$inst getLocation] new_x new_y
        if {[[$inst getMaster] getName] eq $master && $new_x == $x && $new_y == $y} continue
    }
    incr changed
    lappend changed_insts $inst
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# Nets that are new or whose pin count changed: a removed buffer joins its loads to its input net
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
        dict set touched $name $net
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
# Neighbours of the changed cells: their pins' access points may be gone (DRT-1231 stopped the first ECO's detailed
# route on an untouched register beside new hold buffers), so their nets are routed again too. Cells are bucketed by
# 2 um columns and by row; a neighbour overlaps a changed cell's box grown by 0.5 um and one row.
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {int([ord::dbu_to_microns [$box xMin]] / 2.0)}]
    set row [expr {int([ord::dbu_to_microns [$box yMin]] / 0.27)}]
    dict lappend buckets "$column $row" $inst
}
set neighbour_nets 0
set grow_x [ord::microns_to_dbu 0.5]
set grow_y [ord::microns_to_dbu 0.27]
foreach inst $changed_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $grow_x}]
    set x1 [expr {[$box xMax] + $grow_x}]
    set y0 [expr {[$box yMin] - $grow_y}]
    set y1 [expr {[$box yMax] + $grow_y}]
    set column [expr {int([ord::dbu_to_microns [$box xMin]] / 2.0)}]
    set row [expr {int([ord::dbu_to_microns [$box yMin]] / 0.27)}]
    for {set c [expr {$column - 1}]} {$c <= $column + 1} {incr c} {
        for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
            if {![dict exists $buckets "$c $r"]} continue
            foreach other [dict get $buckets "$c $r"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                foreach term [$other getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
                    dict set touched [$net getName] $net
                    incr neighbour_nets
                }
            }
        }
    }
}
puts "ECO: $neighbour_nets nets of neighbouring cells routed again"

# The incremental global route may have taken some of these wires off already
set wires 0
set unwired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    } else {
        incr unwired
    }
}
puts "ECO: [dict size $touched] nets touched, $unwired of them already without wires"
puts "ECO: $changed cells new, resized or moved, $removed removed, [expr {[llength [$block getInsts]] - $cells_before}] added; wires taken off $wires nets"
if {[catch {global_route -end_incremental -congestion_report_file $output_dir/reports/eco_congestion.rpt} message]} {
    fail "global routing after the ECO left overflow: $message"
}
if {[info exists ::env(ECO_TRIAL)]} {
    # Trial of the edits alone, without the detailed route
    puts "ECO trial: stopped before the detailed route"
    exit 0
}

# Route again, repair antennas, fill
# Every signal net is routed afresh once the ECO has added cells. Routed incrementally, with the untouched nets'
# wires kept, the ECO's detailed route stopped with DRT-1231 (a pin without access point) in its third pass: in run
# 09 on u_softmax.L_value[31]_reg/SI and, with the wires near it taken off, on u_lane1.operand_b[252]_reg/SI; in the
# trial of this script on run 09's database without skew buffers or sizing, on the same first pin again. The router
# then maps an old via on such a pin to access points that lie outside its work box. With no old wires left the
# route is the routing stage's own, which ended clean in runs 08 and 09.
# A report left from an earlier run must not count
file delete -force $output_dir/reports/eco_drc.rpt
set all_wires 0
if {[dict size $touched] == 0} {
    puts "ECO: no cell added or moved, the routing stands as it is"
} else {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr all_wires
        }
    }
    puts "ECO: wires taken off all $all_wires routed signal nets"
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $output_dir/reports/eco_congestion_full.rpt} message]} {
        fail "global routing of the whole design after the ECO left overflow: $message"
    }
    if {[catch {detailed_route -output_drc $output_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        fail "the ECO's detailed route stopped: $message"
    }
}
if {[check_antennas -report_file $output_dir/reports/eco_antenna.rpt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $output_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set violations 0
if {[file exists $output_dir/reports/eco_drc.rpt]} {
    set channel [open $output_dir/reports/eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
}
set channel [open $output_dir/reports/eco.txt w]
puts $channel "cells_changed $changed"
puts $channel "cells_removed $removed"
puts $channel "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
puts $channel "nets_rerouted $all_wires"
puts $channel "router_violations $violations"
puts $channel "antenna_violations [check_antennas]"
close $channel
puts "ECO router violations: $violations"
if {$violations > 0} { fail "the ECO's detailed route left $violations markers (see $output_dir/reports/eco_drc.rpt)" }

# Write before any extraction; the slack after the ECO is read by the final views and by sign-off
write_db $eco_output
