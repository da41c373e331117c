# Timing ECO on the routed sousse_ard: repair the last setup misses at SS and hold misses at FF on extracted
# parasitics, then route the changed nets again
# ECO_STEP=extract writes the extracted parasitics in a session of its own, since extraction in the editing session
# drops the router's patches from the database it writes. ECO_STEP=repair reads them, one corner at a time.
source flow/settings.tcl
source flow/eco_procs.tcl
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

# Setup at SS by threshold swaps: each cell of a failing path goes from LVT to SLVT (flow/eco_procs.tcl)
# Both flavours have one layout but for the implant, so a swap needs no new placement or routing and the extracted
# parasitics stay valid. Run 09's sizing and skew-buffer ECO changed 1,441 cells and its detailed route did not
# converge. Sequential cells and the clock network keep their flavour, so clock-to-output and the tree stay as routed.
# The ECO repairs hold with buffers after its swaps, so it swaps without the later stages' hold guard.
set swap_hold_guard_ps -1e30
set swaps [swap_rounds "ECO swap"]
set slvt 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
puts [format "ECO: %d cells swapped to SLVT, %d SLVT cells in all" $swaps $slvt]
slack_report swapped
# The paths that the swaps left, for the record
report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/eco_setup_paths.txt

# Each instance's cell and place, and each net's pin count, before the edits
set snapshot [design_snapshot]
set cells_before [llength [$block getInsts]]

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
legalize_changed $snapshot

# Take the wires off every net whose pins changed or moved, and off the nets of the cells beside a changed one, whose
# pins' access points may be gone (DRT-1231 stopped the first ECO's detailed route on an untouched register beside
# new hold buffers)
set changed_insts [changed_instances $snapshot]
set changed [llength $changed_insts]
set touched [touched_nets $snapshot $changed_insts]
set removed 0
dict for {name entry} [lindex $snapshot 0] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}

# The incremental global route may have taken some of these wires off already
set wires [take_wires_off $touched]
set unwired [expr {[dict size $touched] - $wires}]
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

set violations [router_markers $output_dir/reports/eco_drc.rpt]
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
