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

# Split the leaves whose wire the global route lays as a chain
# The tree's placement estimate joins a leaf's registers by short branches and reads almost no slew from the wire.
# The router can join them in a chain: run 21's u_softmax.g_beam[3].u_gate.u_icg_leaf_162 (ICGx6p67DC, 25 registers
# in a box of 13 um by 13 um, the gate at its centre) read 44.0 ps at SS on the tree's estimate and 65.4 ps at TT
# routed, against 60 ps, with 1.9 kOhm of wire between the gate and its farthest register and the same wire
# capacitance in both views (13.5 fF and 13.1 fF). A global route of run 21's tree database read it at 66.2 ps at
# SS, the worst of 769 leaves, and the 15 slowest routed leaves read at most 0.99 times their figure there at TT
# (runs/22-leaf-split.rst). Each leaf over leaf_split_limit at SS on these parasitics (56 ps, which that ratio takes
# to 55.4 ps at TT routed) is split in two across the longer side of its registers' box: the half nearer the driver
# stays, and the other half gets a copy of the driver at its centre, on the same input, enable and scan enable, so
# the new leaf stands at the same depth of the tree. The incremental global route then lays only the nets that the
# split and its legalization touched. The split follows the repair: split before it, the repair's first command
# stopped with EST-0104 (inconsistent parasitics state) in a trial on run 21's tree database. Splitting at the tree
# stage instead, on a global route of its own, did not hold: each split and legalization moved the next global
# route, and other leaves came over the limit (a trial on run 21's scan database: 5 split, then 5 others, then a
# third over at 60.2 ps).
set leaf_split_limit 56.0
proc leaf_output_term {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}
proc is_register_cell {name} { return [regexp {^(SDFH|DFF)} $name] }
# Every buffer or clock gate that drives a register's clock pin
proc leaf_drivers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        set output [leaf_output_term $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach term [[$output getNet] getITerms] {
            if {[[$term getMTerm] getName] eq "CLK" && [is_register_cell [[[$term getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}
proc leaf_slew {inst} {
    set worst 0.0
    foreach term [[[leaf_output_term $inst] getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set slew [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
proc inst_centre_um {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc points_centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc split_leaf {inst index} {
    set block [ord::get_db_block]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    set net [[leaf_output_term $inst] getNet]
    set points {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {![is_register_cell [[$load getMaster] getName]]} continue
        lappend points [list $term {*}[inst_centre_um $load]]
    }
    if {[llength $points] < 2} { return "" }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    lassign [inst_centre_um $inst] driver_x driver_y
    lassign [points_centre $first] x1 y1
    lassign [points_centre $second] x2 y2
    set near_first [expr {abs($x1 - $driver_x) + abs($y1 - $driver_y) <= abs($x2 - $driver_x) + abs($y2 - $driver_y)}]
    set moved [expr {$near_first ? $second : $first}]
    set name "[$inst getName]_split_$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    if {$copy eq "NULL"} { fail "cannot add $name" }
    foreach pin [expr {$is_gate ? {CLK ENA SE} : {A}}] {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
    $copy_net setSigType [$net getSigType]
    [leaf_output_term $copy] connect $copy_net
    foreach point $moved {
        set term [lindex $point 0]
        $term disconnect
        $term connect $copy_net
    }
    lassign [points_centre $moved] x y
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    return $copy
}
set leaf_splits {}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -global_routing
    set over {}
    foreach inst [leaf_drivers] {
        set slew [leaf_slew $inst]
        if {$slew > $leaf_split_limit} { lappend over [list $inst $slew] }
    }
    if {[llength $over] == 0} break
    global_route -start_incremental
        set copies {}
    foreach entry $over {
        lassign $entry inst slew
        set copy [split_leaf $inst [llength $leaf_splits]]
        if {$copy eq ""} {
            puts [format "Leaf %s: %.1f ps at SS, one register, not split" [$inst getName] $slew]
            continue
        }
        puts [format "Leaf split %d: %s, %.1f ps at SS, half its registers to %s" $round [$inst getName] $slew \
            [$copy getName]]
        lappend leaf_splits [$copy getName]
        lappend copies $copy
    }
    detailed_placement
    # The copies join the clock cells, which stay where they are
    foreach copy $copies { $copy setPlacementStatus FIRM }
    if {[catch {global_route -end_incremental -congestion_report_file $output_dir/reports/congestion_split.rpt} \
            message]} {
        fail "global routing after the leaf split left overflow: $message"
    }
    if {[llength $copies] == 0} break
}

# Report slack on global-route parasitics, setup with the net derates above
estimate_parasitics -global_routing
set leaves_over {}
set worst_leaf_slew 0.0
foreach inst [leaf_drivers] {
    set slew [leaf_slew $inst]
    if {$slew > $worst_leaf_slew} { set worst_leaf_slew $slew }
    if {$slew > $leaf_split_limit} { lappend leaves_over [$inst getName] }
}
# A leaf still over the limit after the repair's route is listed and left to the sign-off's clock check
puts [format "Leaf slew at SS on the global route: worst %.1f ps, %d leaves split, %d still over %.1f ps %s" \
    $worst_leaf_slew [llength $leaf_splits] [llength $leaves_over] $leaf_split_limit $leaves_over]
set report [open $output_dir/reports/global_route.txt w]
foreach corner {SS FF} {
    puts $report "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    puts $report "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}
puts $report "leaf_splits [llength $leaf_splits]"
puts $report "leaf_slew_worst_SS_ps [format %.1f $worst_leaf_slew]"
puts $report "leaves_over_split_limit [llength $leaves_over]"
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
