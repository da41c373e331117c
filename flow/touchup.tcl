# Touch-up ECO on the ECO's routed database: registers left on branch nets of the clock tree, nets near the slew
# limit split by place, the slew and capacitance limits, and hold at FF, on the parasitics extracted from the ECO's
# own routing, then a route of every signal net with the clock wiring held as routed
# The ECO (flow/eco.tcl) repairs on the parasitics of the routing stage and then routes every signal net afresh, which
# moved run 10's hold from +3 ps to -6.9 ps at FF and left 42 pins over the slew limit at SS, against 13 before its
# repair. This stage repairs on the routing that stands. Setup at SS is mended after it by threshold swaps
# (flow/swap.tcl), which need no routing.
source flow/settings.tcl
source flow/eco_procs.tcl
set_thread_count $thread_count

set touchup_input $build_dir/eco.odb
set touchup_output $build_dir/touchup.odb
if {[info exists ::env(TOUCHUP_INPUT)]} { set touchup_input $::env(TOUCHUP_INPUT) }
if {[info exists ::env(TOUCHUP_OUTPUT)]} { set touchup_output $::env(TOUCHUP_OUTPUT) }
set output_dir [file dirname $touchup_output]
file mkdir $output_dir/reports
# Written by flow/eco.tcl's extraction step from the input database, in a session of its own
set spef_file [file rootname $touchup_output]_input.spef
if {[info exists ::env(TOUCHUP_SPEF)]} { set spef_file $::env(TOUCHUP_SPEF) }
if {![file exists $spef_file]} { fail "no parasitics $spef_file" }

read_db $touchup_input
suppress_message STA 1212
set block [ord::get_db_block]
set clock_wires_before [clock_wire_entries]
set db [ord::get_db]
read_slow_and_fast
read_built_tree_sdc
set_parasitic_estimates
set_dont_use $dont_use_cells
foreach corner {SS FF} { read_spef -corner $corner $spef_file }

slack_line "Touch-up before"
set slew_before_ss [slew_violations SS]
set slew_before_ff [slew_violations FF]
puts "Touch-up before: $slew_before_ss pins over the slew limit at SS, $slew_before_ff at FF"
remove_fillers
set snapshot [design_snapshot]
# The routing's own layers and adjustment (flow/route.tcl); the incremental global route then sees every edit
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Registers on branch nets
# The tree builder left a few registers on nets that also drive the tree's buffers. Such a register is clocked
# about one leaf buffer early and may sit far from the branch's driver: in run 10 u_axi.burst_done_reg, 64 um below
# clkbuf_5_9_0_clk_regs, was the earliest of all (277.7 ps against a mean of 335.0 ps at SS) and missed the port
# registers' spread, and u_axi.axi_rready_reg's clock pin read 69.6 ps of slew at TT against 60. Each gets a leaf
# buffer of its own, of the cell of the branch's other leaves, half-way between the branch's driver and the register.
proc branch_registers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffers {}
        set registers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[$term getInst] getMaster]
            set name [$master getName]
            if {[string match BUF* $name]} {
                lappend buffers $term
            } elseif {[string match SDF* $name] || [string match DFF* $name]} {
                lappend registers $term
            }
        }
        if {[llength $buffers] > 0 && [llength $registers] > 0} { lappend found [list $net $buffers $registers] }
    }
    return $found
}
set branch_buffers 0
set branch_nets {}
foreach entry [branch_registers] {
    lassign $entry net buffers registers
    set leaf_cell [[[lindex $buffers 0] getInst] getMaster]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { fail "branch net [$net getName] has no driving cell" }
    lassign [$driver getLocation] driver_x driver_y
    foreach term $registers {
        set register [$term getInst]
        lassign [$register getLocation] register_x register_y
        set name "clkbuf_branch_[incr branch_buffers]_[$net getName]"
        set inst [odb::dbInst_create $block $leaf_cell $name]
        set leaf_net [odb::dbNet_create $block "${name}_out"]
        $leaf_net setSigType CLOCK
        $term disconnect
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $leaf_net
        $term connect $leaf_net
        $inst setLocation [expr {($driver_x + $register_x) / 2}] [expr {($driver_y + $register_y) / 2}]
        $inst setPlacementStatus PLACED
        dict set branch_nets [$net getName] 1
        dict set branch_nets [$leaf_net getName] 1
        puts "Touch-up: [$register getName] from [$net getName] to a leaf buffer $name ([$leaf_cell getName])"
    }
}
puts "Touch-up: $branch_buffers registers on branch nets given a leaf buffer"
set clock_pins [clock_net_pins]

# Nets that come near the slew limit on the extraction, split by place
# The detailed router of a later edit mends kept nets where new shapes meet them, and such a net can come out slower:
# in run 12, net921 (load_slew921, a BUFx24 with 54 loads) read 293.0 ps at its worst load at FF on the ECO's
# extraction and 324.1 ps at sign-off, its wire partly routed again by the touch-up's router (1,557 wire records
# before, 1,458 after) although the touch-up had kept it. The slew repair plans on its own wire estimate and leaves
# such a net whole. Here every signal net with a pin within slew_split_margin_ps of the limit at SS or FF is split:
# its loads are halved by place, across the longer side of their box, until each group spans at most
# slew_split_span_um (half-perimeter) and holds at most slew_split_pins loads; the group nearest the driver stays on
# the net if its centre lies within that span of the driver, and every other group gets a buffer at its centre.
# A weak driver's net of one group keeps its loads, and the driver gets a buffer beside it.
# Pins near the limit are found by lowering the design's limit for the timer's report and raising it again; the
# timer takes the lower of the design's and the library's limit (the libraries' own 320 ps at both corners).
set slew_split_margin_ps 40
set slew_split_span_um 40
set slew_split_pins 16
proc near_slew_nets {limit_ps} {
    set_max_transition $limit_ps [current_design]
    set names {}
    foreach corner {SS FF} {
        sta::with_output_to_variable output [list report_check_types -max_slew -violators -corner $corner]
        set found 0
        foreach line [split $output \n] {
            if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
            incr found
            # The report names a port by its own name (axi_araddr[1] in run 18). A port's net is not split; the
            # electrical repair after the split buffers it.
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                if {[get_ports -quiet $pin_name] eq ""} { fail "slew split: $pin_name is neither a pin nor a port" }
                puts "Slew split: port $pin_name left to the electrical repair"
                continue
            }
            set net [get_nets -of_objects $pin]
            if {$net eq ""} { fail "slew split: pin $pin_name has no net" }
            dict set names [get_full_name $net] $net
        }
        if {$found != [regexp -all -line {VIOLATED} $output]} {
            fail "slew split: a line of the slew report at $corner was not read"
        }
    }
    # Far above every library limit, so that the libraries' limits rule again
    set_max_transition 1e6 [current_design]
    return $names
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Groups of loads (each a list of term x y), halved across the longer side until small enough
proc split_loads {loads span max_pins} {
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || ([llength $loads] <= $max_pins && $width + $height <= $span)} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $span $max_pins] \
                [split_loads [lrange $sorted $half end] $span $max_pins]]
}
proc split_near_slew_nets {} {
    global slew_split_margin_ps slew_split_span_um slew_split_pins vt_base
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu $slew_split_span_um]
    set nets [near_slew_nets [expr {320.0 - $slew_split_margin_ps}]]
    set buffers 0
    set driver_buffers 0
    set split_nets 0
    set trunk_nets 0
    set trunk_buffers 0
    set left {}
    dict for {name sta_net} $nets {
        set net [sta::sta_to_db_net $sta_net]
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [is_clock_net $net] || [llength [$net getBTerms]] > 0} {
            lappend left "$name (port or not a signal net)"
            continue
        }
        set driver ""
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
            lappend loads [list $pin {*}[inst_centre [[sta::sta_to_db_pin $pin] getInst]]]
        }
        if {$driver eq "" || [llength $loads] == 0} {
            lappend left "$name (no driving cell or no load)"
            continue
        }
        lassign [inst_centre $driver] driver_x driver_y
        set groups {}
        foreach group [split_loads $loads $span $slew_split_pins] {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 1]}]
                set sum_y [expr {$sum_y + [lindex $load 2]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
        }
        set groups [lsort -integer -index 0 $groups]
        set weak [regexp {x(p[0-9]+|1|2)f?_ASAP7_75t_} [[$driver getMaster] getName]]
        if {[lindex $groups 0 0] <= $span || ($weak && [llength $groups] == 1)} { set groups [lrange $groups 1 end] }
        if {[llength $groups] == 0 && !$weak} {
            lappend left "$name (one group beside its driver: left to the slew repair)"
            continue
        }
        incr split_nets
        foreach entry $groups {
            lassign $entry distance x y group
            set pins {}
            foreach load $group { lappend pins [lindex $load 0] }
            set cell [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_$vt_base" : "BUFx4f_ASAP7_75t_$vt_base"}]
            incr buffers
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -buffer_name slew_split_$buffers -net_name slew_split_net_$buffers \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        # A second level where the buffers and loads left on the driver's net still lie far from it: in run 14
        # the scan-enable net net5542 kept 16 split buffers over about 130 um on its BUFx24, and its farthest
        # buffer's input read 320.8 ps at FF on the extraction (221.4 ps on the placement estimate). Those loads
        # are grouped again at twice the span, and each group whose centre lies beyond the span from the driver
        # gets a buffer at its centre, so that the driver's own wire reaches only a few nearby buffers.
        set trunk {}
        set far 0
        foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
            lassign [inst_centre [[sta::sta_to_db_pin $pin] getInst]] x y
            lappend trunk [list $pin $x $y]
            if {abs($x - $driver_x) + abs($y - $driver_y) > 2 * $span} { set far 1 }
        }
        if {$far} {
            incr trunk_nets
            foreach group [split_loads $trunk [expr {2 * $span}] $slew_split_pins] {
                set sum_x 0
                set sum_y 0
                set pins {}
                foreach load $group {
                    set sum_x [expr {$sum_x + [lindex $load 1]}]
                    set sum_y [expr {$sum_y + [lindex $load 2]}]
                    lappend pins [lindex $load 0]
                }
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                if {abs($x - $driver_x) + abs($y - $driver_y) <= $span} continue
                incr buffers
                incr trunk_buffers
                insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt_base -load_pins $pins \
                    -buffer_name slew_split_$buffers -net_name slew_split_net_$buffers \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
        # A weak driver (x2 or less, every scan flop) gets a buffer beside it for the whole net: in run 13 the
        # split left four x1 drivers' nets (three scan flops' QN) over the limit at SS, a buffer at the far load
        # changing nothing on the long wire before it
        if {$weak} {
            incr buffers
            incr driver_buffers
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$vt_base \
                -load_pins [get_pins -of_objects $sta_net -filter "direction==input"] \
                -buffer_name slew_split_$buffers -net_name slew_split_net_$buffers \
                -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
        }
    }
    foreach line $left { puts "Slew split: $line" }
    puts "Slew split: [dict size $nets] nets within $slew_split_margin_ps ps of the limit,\
        $split_nets split with $buffers buffers ($driver_buffers beside a weak driver, $trunk_buffers on the\
        driver's net of $trunk_nets nets split twice), [llength $left] left"
    return $buffers
}

set slew_split_buffers [split_near_slew_nets]

# Nets whose loads the edits changed keep their old extraction under their old names (flow/eco_procs.tcl,
# spef_without_nets): those nets and the new ones are estimated from the placement, every other net keeps its
# extraction
proc annotate_edited {snapshot spef_file kept_spef} {
    set block [ord::get_db_block]
    set net_pins [lindex $snapshot 1]
    set before_insts [lindex $snapshot 0]
    set stale {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $net_pins $name]} continue
        set edited [expr {[dict get $net_pins $name] != [llength [$net getITerms]]}]
        foreach term [$net getITerms] {
            if {![dict exists $before_insts [[$term getInst] getName]]} { set edited 1 }
        }
        if {$edited} { dict set stale $name $net }
    }
    set left_out [spef_without_nets $spef_file $kept_spef $stale]
    estimate_parasitics -placement
    foreach corner {SS FF} { read_spef -corner $corner $kept_spef }
    file delete $kept_spef
    return $left_out
}

# The electrical limits, then hold at FF, with scan_en free for both as in the earlier repairs
# The margins cover the estimate of the new wires, which the incremental route then lays. The split and leaf nets
# are estimated first: without estimates the repair took them as bare pins (EST-0027, wire load models) and in run
# 13 left five split buffers' input nets, from an x1 driver across the long wire, over the limit at SS.
set before_repair [llength [$block getInsts]]
puts "Touch-up: [annotate_edited $snapshot $spef_file [file rootname $touchup_output]_kept.spef] nets with edited loads estimated before the slew repair"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]
set kept_spef [file rootname $touchup_output]_kept.spef
set left_out [annotate_edited $snapshot $spef_file $kept_spef]
puts "Touch-up: $left_out nets with edited loads estimated from the placement, every other net as extracted"
slack_line "Touch-up after the electrical repair"
time_reset_removal
# The margin covers the route that follows: run 11 repaired to +5.0 ps at FF with a margin of 5 ps on these
# estimates, and its route moved the worst path by 5.2 ps (-0.2 ps at sign-off)
set hold_margin_ps 10
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "Touch-up: $repair_cells cells from the electrical repair, $hold_buffers hold buffers"
legalize_changed $snapshot

# Stop if a repair touched the clock network
set clock_edits [clock_net_edits $clock_pins]
if {[llength $clock_edits] > 0} {
    fail "the touch-up's repairs edited [llength $clock_edits] clock nets or their cells: [lrange $clock_edits 0 9]"
}

# Move changed cells whose pins lie under the clock wiring
# The clock wires stay through the route, and the router chooses its pin access points without regard to them. In a
# trial on run 16's routed database that held the clock wires, a hold buffer placed with its output pin under a
# clock net's M2 wire (hold14857/Y under clknet_1_0__leaf_u_seq.beam_gclk_split_2) kept a short with it after 64
# passes, and in a trial on run 19's ECO database four of the 16 markers against clock wires sat on such hold
# buffers. Each such cell goes to the nearest free site, up to 200 sites along and ten rows across, where its M1 pins
# are clear of every clock net's M1 and M2 wire and of its vias from M1 and M2. The cells so moved are then legalized
# with every other cell locked, and the pins are checked again. A cell left under a clock wire is left to the router,
# whose markers stop the stage. In the trial on run 19's ECO database that routed without markers, 592 of the 2,920
# changed cells had such a pin, and every one found a site.
set clock_bins [clock_shape_bins]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# Rows by height, each a list of segments (the macros cut them)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row_y [tcl::mathfunc::min {*}[dict keys $rows]]
set offsets {}
for {set dy -10} {$dy <= 10} {incr dy} {
    for {set dx -200} {$dx <= 200} {incr dx} {
        lappend offsets [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]
set bin_width 2000
set moved_off_clock {}
for {set round 1} {1} {incr round} {
    set covered {}
    foreach inst [changed_instances $snapshot] {
        set boxes [pin_boxes [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        if {[clock_net_over $boxes $clock_bins] ne ""} { lappend covered $inst }
    }
    puts "Touch-up: [llength $covered] changed cells with a pin under a clock wire, round $round"
    if {[llength $covered] == 0 || $round > 3} break

    # Cells by row and 2 um bin
    set used {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set row_y [expr {$first_row_y + max(0, ([$box yMin] - $first_row_y) / $row_height) * $row_height}]
        for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
            for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
                dict lappend used "$row_y $bin" [list [$box xMin] [$box xMax] [$inst getName]]
            }
        }
    }

    # Nearest free site with the pins clear
    set moved {}
    foreach inst $covered {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set target ""
        foreach offset $offsets {
            lassign $offset distance dx dy
            set new_x [expr {$x + $dx * $site_width}]
            set new_y [expr {$y + $dy * $row_height}]
            if {![dict exists $rows $new_y]} continue
            set orient ""
            foreach segment [dict get $rows $new_y] {
                lassign $segment row_x0 row_x1 row_orient
                if {$new_x >= $row_x0 && $new_x + $width <= $row_x1} { set orient $row_orient }
            }
            if {$orient eq ""} continue
            set free 1
            for {set bin [expr {$new_x / $bin_width}]} {$free && $bin <= ($new_x + $width) / $bin_width} {incr bin} {
                if {![dict exists $used "$new_y $bin"]} continue
                foreach interval [dict get $used "$new_y $bin"] {
                    lassign $interval x0 x1 name
                    if {$name ne [$inst getName] && $x0 < $new_x + $width && $new_x < $x1} {
                        set free 0
                        break
                    }
                }
            }
            if {!$free} continue
            if {[clock_net_over [pin_boxes [$inst getMaster] $new_x $new_y $orient] $clock_bins] ne ""} continue
            set target [list $new_x $new_y $orient]
            break
        }
        if {$target eq ""} {
            puts "Touch-up: no free site with clear pins near [$inst getName], left in place"
            continue
        }
        lassign $target new_x new_y orient
        $inst setOrient $orient
        $inst setLocation $new_x $new_y
        for {set bin [expr {$new_x / $bin_width}]} {$bin <= ($new_x + $width) / $bin_width} {incr bin} {
            dict lappend used "$new_y $bin" [list $new_x [expr {$new_x + $width}] [$inst getName]]
        }
        dict set moved [$inst getName] $inst
        dict set moved_off_clock [$inst getName] 1
    }

    if {[dict size $moved] == 0} break

    # Legalize the moved cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moved [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
}
puts "Touch-up: [dict size $moved_off_clock] changed cells moved off the clock wiring, [llength $covered] left under it"

# Route every signal net again
# An incremental route of the changed nets and their neighbours' nets keeps the setup that the routing stage left. In
# trials on run 19's ECO database it read -67.8 ps at SS against -67.0 ps before the touch-up (that route still left
# markers), and the swap stage ended at -16.9 ps. With every signal net routed again it read -62.2 ps, and the swaps
# ended at -11.4 ps with three endpoints failing (u_lane1.pack_word). Run 19's touch-up, which also rewired the clock
# nets, read -48.6 ps, and the swaps took it to +1.8 ps.
set changed_insts [changed_instances $snapshot]
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [is_clock_net $net] || [$net getSigType] in {POWER GROUND}} continue
    dict set signal_nets [$net getName] $net
}
set wires [take_wires_off $signal_nets]
puts "Touch-up: [llength $changed_insts] cells new, resized or moved; wires taken off $wires of [dict size $signal_nets] signal nets"
if {[catch {global_route -end_incremental -congestion_report_file $output_dir/reports/touchup_congestion.rpt} message]} {
    fail "global routing after the touch-up left overflow: $message"
}
if {[info exists ::env(TOUCHUP_TRIAL)]} {
    puts "Touch-up trial: stopped before the detailed route"
    exit 0
}

# Hold the clock wiring through the detailed route
# pin_access is not run before the route: it takes the wires off every net, the clock nets' too, and in run 19 the
# route that followed rewired 829 of 921 clock nets.
# The clock wires' patches are read from a DEF written here (wire_patch_records in flow/eco_procs.tcl).
set patch_def $build_dir/tmp/touchup_clock_patches.def
file mkdir [file dirname $patch_def]
write_def $patch_def
set clock_names {}
foreach net [clock_nets] { lappend clock_names [$net getName] }
set patches [wire_patch_records $patch_def $clock_names]
file delete $patch_def
set patch_count 0
dict for {name boxes} $patches { incr patch_count [llength $boxes] }
set held [hold_clock_wires $branch_nets $patches]
puts "Touch-up: [dict size $held] clock nets held as special nets, with $patch_count patches on [dict size $patches] of them"

# Detailed route of the signal nets
# A pin whose access points all lie outside a worker's box while the worker holds a via of its net stops the router
# with DRT-1231 (runs 08 and 09, each time a scan flop's D or SI pin, on nets that the ECO had not touched). The old
# via does not match the pin's new access points, so the wires of that instance's signal nets are taken off and the
# route is run again, at most four times; the stage fails if the router still stops, or stops on a clock pin.
set drc_report $output_dir/reports/touchup_drc.rpt
file delete -force $drc_report
set retries 0
while {1} {
    # The error's text names the pin; the Tcl error carries only its code, so the log is read back
    utl::teeStringBegin
    set routed [expr {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]}]
    set log [utl::teeStringEnd]
    if {$routed} break
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> pin_inst pin_name] || $retries >= 4} {
        fail "the touch-up's detailed route stopped: $message"
    }
    incr retries
    set inst [$block findInst $pin_inst]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $pin_inst]] }
    if {$inst eq "NULL"} { fail "the touch-up's detailed route stopped on $pin_inst, which is not in the design" }
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" && [[$term getMTerm] getName] eq $pin_name} {
            fail "the touch-up's detailed route stopped on $pin_inst/$pin_name, a pin of a held clock net"
        }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    puts "Touch-up: DRT-1231 on $pin_inst, retry $retries with the wires off its [dict size $nets] nets ([take_wires_off $nets] wired)"
}
if {[check_antennas -report_file $output_dir/reports/touchup_antenna.rpt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

# Put the clock wires back and stop if any clock net or wire changed
set held_changed [release_clock_wires $held]
if {$held_changed > 0} { fail "the touch-up's detailed route changed $held_changed held clock wires" }
set clock_edits [clock_net_edits $clock_pins]
if {[llength $clock_edits] > 0} {
    fail "the touch-up's route edited [llength $clock_edits] clock nets: [lrange $clock_edits 0 9]"
}
set clock_wires_after [clock_wire_entries]
set clock_rewired {}
dict for {name entries} $clock_wires_before {
    if {![dict exists $clock_wires_after $name] || [dict get $clock_wires_after $name] ne $entries} {
        lappend clock_rewired $name
    }
}
foreach name $clock_rewired {
    if {![dict exists $branch_nets $name]} { fail "clock net $name has other wires after the touch-up" }
}
puts "Touch-up: [expr {[dict size $clock_wires_before] - [llength $clock_rewired]}] of [dict size $clock_wires_before]\
    clock nets keep their wires, [llength $clock_rewired] branch nets rewired"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set violations [router_markers $drc_report]
set channel [open $output_dir/reports/touchup.txt w]
puts $channel "branch_leaf_buffers $branch_buffers"
puts $channel "slew_split_buffers $slew_split_buffers"
puts $channel "repair_cells $repair_cells"
puts $channel "hold_buffers $hold_buffers"
puts $channel "cells_changed [llength $changed_insts]"
puts $channel "cells_moved_off_clock_wires [dict size $moved_off_clock]"
puts $channel "nets_rerouted $wires"
puts $channel "clock_nets_held [dict size $held]"
puts $channel "clock_patches_held $patch_count"
puts $channel "clock_nets_rewired [llength $clock_rewired]"
puts $channel "router_retries $retries"
puts $channel "router_violations $violations"
puts $channel "antenna_violations [check_antennas]"
close $channel
puts "Touch-up router violations: $violations, retries $retries"
if {$violations > 0} {
    write_db [file rootname $touchup_output]_markers.odb
    fail "the touch-up's detailed route left $violations markers (see $drc_report)"
}

# Write before any extraction; the swap stage extracts this database in a session of its own
write_db $touchup_output
