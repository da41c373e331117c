# Routing of sousse_ard
source flow/settings.tcl
set_thread_count $thread_count

set route_input $build_dir/cts.odb
set route_output $build_dir/route.odb
if {[info exists ::env(ROUTE_INPUT)]} { set route_input $::env(ROUTE_INPUT) }
if {[info exists ::env(ROUTE_OUTPUT)]} { set route_output $::env(ROUTE_OUTPUT) }
set output_dir [file dirname $route_output]
file mkdir $output_dir/reports

# Read the design at the slow and fast corners, with the tree built
read_db $route_input
suppress_message STA 1212
read_slow_and_fast
read_built_tree_sdc
set_parasitic_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Signals on M2 to M7, clocks on M4 to M7, M1 for pin access only
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Global route: overflow stops the flow here
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $output_dir/reports/congestion.rpt -verbose} message]} {
    fail "global routing left overflow: $message"
}

# Repair slew, capacitance, setup and hold on global-route parasitics
# Setup is repaired here because the global routes cost run 08 114.6 ps against the estimate after the tree.
# scan_en stays free for the electrical repair, as after the tree: held at 0 it is a constant that repair leaves
# alone (run 09: the clock gates' SE pins at 372 ps after routing).
# The slew margin covers the extracted wires: run 09's global-route repair found 62 slew misses, and the extracted
# routing had 796 pins over 320 ps at SS, the worst at 445 ps.
estimate_parasitics -global_routing
set before_repair [llength [$block getInsts]]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
# The margin is 30 ps: the extracted routing read 56.3 ps (run 16) and 92.7 ps (run 18) worse than these parasitics
# at the worst endpoint, which a margin of 10 ps left to the stages after routing (run 18: -45.3 ps after them).
# The late wire delays of nets with many loads are derated for this repair by what routing added to them in run 19:
# the Elmore delay from driver to farthest load on the extraction over the one on these parasitics, net by net, has
# a mean of 0.88 for one load, 0.99 for 2 to 4, 1.20 for 5 to 16, 1.39 for 17 to 32 and 1.45 for 33 and more
# (runs/20-leaf-slew.rst). Run 19's worst routed path ran through the copy select's buffer tree of 22 to 48 loads a
# net, which read +29.1 ps here and -67.0 ps routed, with the cells' delays and the nets' capacitances equal in both
# views. A net's own derate replaces the constraints' late net derate of 1.05 (constraints/sousse_ard.sdc), so each
# factor is that times the ratio. Clock nets keep their delays; early delays (hold) are not derated.
set sdc_late_net_derate 1.05
set net_derates [list 5 [expr {$sdc_late_net_derate * 1.20}] 17 [expr {$sdc_late_net_derate * 1.39}] \
    33 [expr {$sdc_late_net_derate * 1.45}]]
proc derate_by_loads {} {
    global net_derates
    set counts {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        # A clock gate's own output net is of type SIGNAL but carries the clock
        set loads 0
        set gated_clock 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { incr loads }
            if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "GCLK"} { set gated_clock 1 }
        }
        if {$gated_clock} continue
        set factor ""
        foreach {least value} $net_derates {
            if {$loads >= $least} { set factor $value }
        }
        if {$factor eq ""} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} { fail "net [$net getName] is not in the timer" }
        set_timing_derate -net_delay -late $factor $sta_net
        dict incr counts $factor
    }
    return $counts
}
set derated [derate_by_loads]
puts "Net delay derates for the setup repair: [join [lmap {factor count} $derated {format "%d nets at %.3f" $count $factor}] {, }]"
repair_timing -setup -setup_margin 30 -max_passes 10 -repair_tns 50
# Hold at FF, the chains included: the routed clock moved run 09's hold from 1.8 ps after the tree to -26.8 ps here.
# On run 09's tree this repair took 9 minutes for 1,241 buffers and left +4.8 ps at FF on global-route parasitics.
set before_hold [llength [$block getInsts]]
time_reset_removal
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
puts "Hold buffers inserted after global route: [expr {[llength [$block getInsts]] - $before_hold}]"
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $output_dir/reports/congestion_repair.rpt} message]} {
    fail "global routing after repair left overflow: $message"
}
puts "Cells added in repair after global route: [expr {[llength [$block getInsts]] - $before_repair}]"

# Report slack on global-route parasitics, setup with the net derates above
estimate_parasitics -global_routing
set report [open $output_dir/reports/global_route.txt w]
foreach corner {SS FF} {
    puts $report "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    puts $report "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}
close $report

if {[info exists ::env(ROUTE_TRIAL)]} {
    puts "Route trial: stopped before the detailed route"
    exit 0
}

# Repair antennas on the global routes
# The kit's LEF states no antenna rules, so this finds nothing unless they appear.
if {[check_antennas -report_file $output_dir/reports/antenna_global.rpt] > 0} {
    repair_antennas -iterations 3
}

# Detailed route
detailed_route \
    -output_drc $output_dir/reports/route_drc.rpt \
    -output_maze $output_dir/maze.log \
    -droute_end_iter 64 \
    -verbose 1
if {[check_antennas -report_file $output_dir/reports/antenna.rpt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $output_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Keep the routing before fill, so a fault from here on does not cost the detailed route
write_db [file rootname $route_output]_unfilled.odb

# Fill the empty sites, with each flavour's own fillers for its implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Count what the router left
set violations 0
if {[file exists $output_dir/reports/route_drc.rpt]} {
    set channel [open $output_dir/reports/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
}
puts "Detailed route violations: $violations"
set channel [open $output_dir/reports/route.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations [check_antennas]"
close $channel

# Write the routed database before any extraction, which would drop the router's patches
write_db $route_output
