# Clock tree of sousse_ard, designed to the budget of the specification (Clock tree, Budget), then repair at the slow
# and fast corners
source flow/settings.tcl
set_thread_count $thread_count

set cts_input $build_dir/scan.odb
set cts_output $build_dir/cts.odb
if {[info exists ::env(CTS_INPUT)]} { set cts_input $::env(CTS_INPUT) }
if {[info exists ::env(CTS_OUTPUT)]} { set cts_output $::env(CTS_OUTPUT) }
set output_dir [file dirname $cts_output]
file mkdir $output_dir/reports

# Read the design at the slow and fast corners
read_db $cts_input
suppress_message STA 1212
read_slow_and_fast
read_mode_sdc func
set_parasitic_estimates
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc is_register {cell} { return [regexp {^(SDFH|DFF)} $cell] }

# Keep every clock cell out of the macros and their halo
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - 2.5}] [expr {[um [$box yMin]] - 2.5}] [expr {[um [$box xMax]] + 2.5}] [expr {[um [$box yMax]] + 2.5}]]
}
proc clear_of_macros {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best {}
        set best_distance 1e9
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        return $best
    }
    return [list $x $y]
}

# Add a clock cell at a point, driving a new net, and note its level
set clock_levels {}
proc add_clock_cell {name cell level input_net x y} {
    global block db clock_levels
    lassign [clear_of_macros $x $y] x y
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { fail "no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block "${name}_out"]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    dict set clock_levels $name $level
    return $output_net
}

# Driver of a net
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

# Centre of a list of points {item x y}
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Split points into groups of at most max_size and at most max_span um of half perimeter, by median cuts
# A set of fewer than 2 min_size points may span up to twice max_span, so that small leaves stay rare; beyond that it
# is cut too: the lanes' copies of one register under one gate lie a lane apart, and one leaf of 8 of them spanned
# 181 um and came 376.1 ps late at SS (the first tree on the build with every lane copy kept).
# Each cut goes across the longer side and divides the points in proportion to the groups each side will hold, so
# the groups of one set come out within one point of each other in size.
proc split_points {points max_size max_span {min_size 1}} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {$width + $height}]
    if {$count <= $max_size && ($span <= $max_span || ($count < 2 * $min_size && $span <= 2 * $max_span))} {
        return [list $points]
    }
    set groups [expr {max(2, ($count + $max_size - 1) / $max_size)}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set left_count [expr {int(round($count * double($groups / 2) / $groups))}]
    set left_count [expr {max(1, min($count - 1, $left_count))}]
    return [concat \
        [split_points [lrange $sorted 0 [expr {$left_count - 1}]] $max_size $max_span $min_size] \
        [split_points [lrange $sorted $left_count end] $max_size $max_span $min_size]]
}

# Core outline and the clock pin
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
puts [format "Clock pin at %.2f, centre tap at %.2f %.2f" $pin_x $centre_x $centre_y]

# Take out the buffers that placement repair put on clock nets
set clock_nets [list $root_net [[$block findBTerm apb_pclk] getNet]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend clock_nets $net }
}
set clock_buffers_removed 0
while {[llength $clock_nets] > 0} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    set again 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} { fail "clock buffer [$inst getName] drives a port" }
        foreach load [$output_net getITerms] {
            if {[$load getInst] eq $inst} continue
            $load disconnect
            $load connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr clock_buffers_removed
        set again 1
    }
    if {$again} { lappend clock_nets $net }
}
puts "Buffers taken off clock nets: $clock_buffers_removed"

# Move every clock gate to SLVT, the APB clock's too (the clk gates are sized again as leaf drivers)
set gates_swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
    if {![$inst swapMaster [$db findMaster ICGx1_ASAP7_75t_SL]]} { fail "cannot swap [$inst getName] to SLVT" }
    incr gates_swapped
}
puts "Clock gates moved to SLVT: $gates_swapped"

# Sort the clk loads: free registers, clock gates and macro clock pins
set free_points {}
set gates {}
set macro_clock_pins {}
foreach term [$root_net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_clock_pins $term
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } elseif {[is_register [$master getName]]} {
        lappend free_points [list $term {*}[centre_of $inst]]
    } else {
        fail "unexpected load [$inst getName] ([$master getName]) on clk"
    }
}
foreach term $macro_clock_pins { $term disconnect }
puts "clk loads: [llength $free_points] free registers, [llength $gates] clock gates, [llength $macro_clock_pins] macro pins"

# Leaf clusters: the free registers, and the registers of each gate apart
# A leaf holds at most max_leaf registers within max_span um of half perimeter. Its driver is sized by its count,
# a buffer for free registers and a copy of the gate for gated ones, so every register is one cell below the group
# buffers and no gated branch needs padding.
set max_leaf 32
set max_span 40.0
set min_leaf 8
set leaf_buffers {8 BUFx3_ASAP7_75t_SL 16 BUFx4f_ASAP7_75t_SL 1000 BUFx6f_ASAP7_75t_SL}
set leaf_gates {8 ICGx2_ASAP7_75t_SL 16 ICGx3_ASAP7_75t_SL 24 ICGx4_ASAP7_75t_SL 1000 ICGx5_ASAP7_75t_SL}
proc leaf_cell {table count} {
    foreach {limit cell} $table {
        if {$count <= $limit} { return $cell }
    }
}
set leaves {}
foreach group [split_points $free_points $max_leaf $max_span $min_leaf] {
    lappend leaves [list free "" $group]
}
set gated_registers 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set points {}
    foreach term [$gated_net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![is_register [[$inst getMaster] getName]]} { fail "unexpected load [$inst getName] below [$gate getName]" }
        lappend points [list $term {*}[centre_of $inst]]
    }
    if {[llength $points] == 0} continue
    incr gated_registers [llength $points]
    foreach group [split_points $points $max_leaf $max_span $min_leaf] {
        lappend leaves [list gated $gate $group]
    }
}
puts "Leaf clusters: [llength $leaves] for [llength $free_points] free and $gated_registers gated registers"

# Create the leaf drivers, not yet connected on their input side
# The first cluster of a gate keeps the gate itself; each other cluster gets a copy that shares its enable, scan
# enable and clock.
set leaf_drivers {}
set leaf_index 0
set copies_added 0
set gate_clusters {}
foreach leaf $leaves {
    lassign $leaf kind gate group
    lassign [centroid $group] x y
    lassign [clear_of_macros $x $y] x y
    if {$kind eq "free"} {
        set name "clk_leaf_$leaf_index"
        set net [add_clock_cell $name [leaf_cell $leaf_buffers [llength $group]] 5 $root_net $x $y]
        set driver [$block findInst $name]
        [$driver findITerm A] disconnect
        set input_term [$driver findITerm A]
    } else {
        set cell [leaf_cell $leaf_gates [llength $group]]
        dict incr gate_clusters $gate
        if {[dict get $gate_clusters $gate] == 1} {
            set driver $gate
            if {![$driver swapMaster [$db findMaster $cell]]} { fail "cannot size [$gate getName] to $cell" }
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set driver [odb::dbInst_create $block [$db findMaster $cell] "[$gate getName]_leaf_$leaf_index"]
            foreach pin {ENA SE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_leaf_$leaf_index"]
            $net setSigType CLOCK
            [$driver findITerm GCLK] connect $net
            incr copies_added
        }
        $driver setLocation [dbu $x] [dbu $y]
        $driver setPlacementStatus PLACED
        dict set clock_levels [$driver getName] 5
        [$driver findITerm CLK] disconnect
        set input_term [$driver findITerm CLK]
        foreach point $group {
            set term [lindex $point 0]
            if {[$term getNet] eq $net} continue
            $term disconnect
            $term connect $net
        }
    }
    if {$kind eq "free"} {
        foreach point $group {
            set term [lindex $point 0]
            $term disconnect
            $term connect $net
        }
    }
    lappend leaf_drivers [list $input_term $x $y [llength $group]]
    incr leaf_index
}
puts "Leaf drivers: [llength $leaf_drivers], gate copies added: $copies_added"

# Macro clock buffers, one per macro or centre pair, at their clock pins
# The partner leaf of a macro is the one that clocks most of its driving registers. The buffer is hung on the
# partner's branch once the branches exist, because the eight macros need 50 ps of hold at the fast corner.
proc fanin_registers {inst} {
    set registers {}
    set seen {}
    set front {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend front [$term getNet] }
    }
    for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                set cell [[$driver getMaster] getName]
                if {[is_register $cell]} {
                    dict set registers $driver 1
                } elseif {![[$driver getMaster] isBlock] && ![string match ICG* $cell] && ![string match TIE* $cell]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $registers]
}
set leaf_of_driver {}
set index 0
foreach entry $leaf_drivers {
    dict set leaf_of_driver [[lindex $entry 0] getInst] $index
    incr index
}
proc leaf_index_of {register} {
    global leaf_of_driver
    set net [[$register findITerm CLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [dict exists $leaf_of_driver [$term getInst]]} {
            return [dict get $leaf_of_driver [$term getInst]]
        }
    }
    return ""
}
# Pair the two macros of each row nearest the centre line (the encoder and weight buffer pairs)
set macro_rows {}
foreach term $macro_clock_pins {
    dict lappend macro_rows [[[$term getInst] getBBox] yMin] $term
}
set macro_groups {}
dict for {row terms} $macro_rows {
    set by_distance [lsort -real -index 1 [lmap term $terms {list $term [expr {abs([lindex [centre_of [$term getInst]] 0] - $centre_x)}]}]]
    if {[llength $by_distance] >= 2} {
        lappend macro_groups [list [lindex $by_distance 0 0] [lindex $by_distance 1 0]]
        set by_distance [lrange $by_distance 2 end]
    }
    foreach entry $by_distance { lappend macro_groups [list [lindex $entry 0]] }
}
set macro_leaves {}
set macro_index 0
foreach members $macro_groups {
    set group [lmap term $members {[$term getInst] getName}]
    set votes {}
    foreach term $members {
        foreach register [fanin_registers [$term getInst]] {
            set index [leaf_index_of $register]
            if {$index ne ""} { dict incr votes $index }
        }
    }
    set points {}
    foreach term $members {
        set box [$term getBBox]
        lappend points [list $term [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [centroid $points] x y
    set name "clk_macro_$macro_index"
    incr macro_index
    set net [add_clock_cell $name BUFx12f_ASAP7_75t_SL 4 $root_net $x $y]
    set buffer [$block findInst $name]
    [$buffer findITerm A] disconnect
    foreach term $members { $term connect $net }
    set partner ""
    if {[dict size $votes] > 0} {
        set partner [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        puts "Macro $group: [dict get $votes $partner] of [tcl::mathop::+ {*}[dict values $votes]] driving registers on one leaf"
    }
    lappend macro_leaves [list [$buffer findITerm A] $x $y $partner]
}

# Regions: each quadrant in four at the quarter lines
# Group buffers: each region's leaf drivers in groups of at most max_group, a buffer at the centre of each group.
# Branches: each region's groups, at most max_branch_groups to a branch.
set quarter_x [expr {($core_right - $core_left) / 4}]
set quarter_y [expr {($core_top - $core_bottom) / 4}]
set max_group 8
set max_group_span 60.0
set max_branch_groups 8
set regions {}
foreach entry $leaf_drivers {
    lassign $entry term x y
    set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
    set quadrant_x [expr {$centre_x + ([string index $quadrant 1] eq "w" ? -$quarter_x : $quarter_x)}]
    set quadrant_y [expr {$centre_y + ([string index $quadrant 0] eq "s" ? -$quarter_y : $quarter_y)}]
    set region $quadrant[expr {$y < $quadrant_y ? "s" : "n"}][expr {$x < $quadrant_x ? "w" : "e"}]
    dict lappend regions $region [list $term $x $y]
}
set branches {}
dict for {region points} $regions {
    set group_points {}
    foreach group [split_points $points $max_group $max_group_span] {
        lappend group_points [list $group {*}[centroid $group]]
    }
    foreach share [split_points $group_points $max_branch_groups 1e9] {
        dict lappend branches [string range $region 0 1] [list $share {*}[centroid $share]]
    }
}

# Clock cells of each level above the leaves
set stage_cells {trunk BUFx16f_ASAP7_75t_SL centre BUFx16f_ASAP7_75t_SL quadrant BUFx16f_ASAP7_75t_SL group BUFx12f_ASAP7_75t_SL}

# Trunk from the pin north beside the southwest cache, then east to the centre tap
set trunk_cell [dict get $stage_cells trunk]
set trunk_step 105.0
set trunk_x [expr {$pin_x + 3.0}]
set leg_north [expr {$centre_y - $core_bottom}]
set leg_east [expr {$centre_x - $trunk_x}]
set trunk_nets {}
set net [add_clock_cell clk_trunk_0 $trunk_cell 0 $root_net $trunk_x [expr {$core_bottom + 1.0}]]
lappend trunk_nets $net
set stages [expr {int(ceil(($leg_north + $leg_east) / $trunk_step))}]
set step [expr {($leg_north + $leg_east) / $stages}]
for {set index 1} {$index < $stages} {incr index} {
    set distance [expr {$index * $step}]
    if {$distance <= $leg_north} {
        set point [list $trunk_x [expr {$core_bottom + $distance}]]
    } else {
        set point [list [expr {$trunk_x + $distance - $leg_north}] $centre_y]
    }
    set net [add_clock_cell clk_trunk_$index $trunk_cell 1 $net {*}$point]
    lappend trunk_nets $net
}
puts "Trunk: $stages stages of [format %.1f $step] um"

# Centre and quadrant taps: one buffer for each branch
# A BUFx16f has about 2.3 fF of input, so four or five of them side by side load their input net less than one
# driver with four or five wires on its output would. The centre tap is one buffer per quadrant, and each quadrant
# tap, at the centre of its branches, one buffer per branch, which drives the branch's group buffers.
set group_cell [dict get $stage_cells group]
set branch_count 0
set group_count 0
foreach quadrant {sw nw se ne} {
    if {![dict exists $branches $quadrant]} continue
    set quadrant_branches [dict get $branches $quadrant]
    lassign [centroid $quadrant_branches] quadrant_x quadrant_y
    set quadrant_net [add_clock_cell clk_tap_centre_$quadrant [dict get $stage_cells centre] 2 $net $centre_x $centre_y]
    lappend trunk_nets $quadrant_net
    foreach branch $quadrant_branches {
        set branch_net [add_clock_cell clk_tap_${quadrant}_$branch_count [dict get $stage_cells quadrant] 3 $quadrant_net $quadrant_x $quadrant_y]
        lappend trunk_nets $branch_net
        incr branch_count
        foreach entry [lindex $branch 0] {
            lassign $entry group x y
            set group_net [add_clock_cell clk_group_$group_count $group_cell 4 $branch_net $x $y]
            foreach point $group { [lindex $point 0] connect $group_net }
            incr group_count
        }
    }
    puts [format "Quadrant %s: tap at %.1f %.1f, %d branches" $quadrant $quadrant_x $quadrant_y [llength $quadrant_branches]]
}
puts "Branches: $branch_count, group buffers: $group_count"

# Feed each macro buffer, at its pins, from a buffer of its own beside the branch buffers of its partner leaf's
# quadrant tap, on that tap's net, so the macro clock runs about one branch and one group level early
# The partner leaf is the one that clocks most of the macro's driving registers, or without one the group buffer
# nearest its pins. The macros need 50 ps of hold at FF on every input. Hung on the branch net of the partner's
# group (one level early), 746 SRAM input pins fell under the 5 ps hold margin before the repair and the repair
# took 7,199 hold buffers, against 5,947 on run 16's tree, which clocked the macros up to 163 ps before its latest
# register. Hung on the quadrant tap's net itself, the macros' long wires loaded the taps and the whole tree came
# 25 ps later (377.1 ps and 94.3 ps at SS); the feed buffer keeps that wire off the tap. A BUFx12f as the feed took
# the hold buffers to 6,628 but loaded the taps enough to put the tree 5 ps later (345.5 ps at SS); a BUFx4f loads
# them less (340.6 ps) (run 18's trials).
set macro_feeds 0
foreach entry $macro_leaves {
    lassign $entry term x y partner
    if {$partner ne ""} {
        set group [net_driver [[lindex $leaf_drivers $partner 0] getNet]]
    } else {
        set group ""
        set best_distance 1e9
        for {set index 0} {$index < $group_count} {incr index} {
            lassign [centre_of [$block findInst clk_group_$index]] group_x group_y
            set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
            if {$distance < $best_distance} {
                set group [$block findInst clk_group_$index]
                set best_distance $distance
            }
        }
    }
    set branch_buffer [net_driver [[$group findITerm A] getNet]]
    if {$branch_buffer eq ""} { fail "no branch buffer above [$group getName]" }
    lassign [centre_of $branch_buffer] feed_x feed_y
    set feed_net [add_clock_cell clk_macro_feed_$macro_feeds BUFx4f_ASAP7_75t_SL 3 \
        [[$branch_buffer findITerm A] getNet] $feed_x $feed_y]
    incr macro_feeds
    $term connect $feed_net
    puts "Macro buffer [[$term getInst] getName] fed beside [$branch_buffer getName]"
}

# Trunk, centre and quadrant taps at double spacing on M6 and M7
# The technology LEF has no double width on these layers.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the APB clock's tree with the tree builder, as the flow does
set apb_nets [list [[[$block findBTerm apb_pclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne [[$block findBTerm apb_pclk] getNet]} continue
    lappend apb_nets [[[$inst findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $apb_nets " "] \
    -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
    -root_buf BUFx6f_ASAP7_75t_SL \
    -apply_ndr none \
    -dont_use_dummy_load

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength [get_clocks -quiet clk]] != 1} { fail "clk was lost while the tree was built" }

# Arrival at each level's outputs at the slow corner
proc output_arrival {inst} {
    set pin_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    return [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
}
set level_values {}
dict for {name level} $clock_levels {
    set inst [$block findInst $name]
    dict lappend level_values $level [output_arrival $inst]
}
foreach level [lsort -integer [dict keys $level_values]] {
    set values [dict get $level_values $level]
    puts [format "Level %d: %d cells, output arrival %.1f to %.1f ps (SS)" $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register arrivals at the slow corner on the estimate
proc tree_statistics {label} {
    set values {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    puts [format "Tree %s: %d registers, insertion %.1f ps, earliest %.1f ps, mean %.1f ps, skew %.1f ps (estimate, SS)" \
        $label [llength $values] $latest $earliest $mean [expr {$latest - $earliest}]]
}
tree_statistics built

# Balance the leaves by size
# A leaf whose latest register comes more than balance_margin after the mean of every register moves one size up
# within its own family, buffer or gate, and one whose earliest comes more than twice that before it moves one size
# down. Each round is timed again.
# The families run from slowest to fastest as measured in place on the tree at the slow corner. BUFx8, BUFx10 and
# BUFx12 are left out, since each was slower there than BUFx6f.
set buffer_family {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_family {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set balance_margin 12.0
set balance_rounds 4
# Arrivals at every register below a clock cell
proc sink_arrivals {inst} {
    set output_pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set values {}
    foreach term [[[$inst findITerm $output_pin] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        set cell [[$load getMaster] getName]
        if {[is_register $cell]} {
            lappend values [get_property [get_pins "[$load getName]/[[$term getMTerm] getName]"] arrival_max_rise]
        } elseif {[regexp {^(BUF|ICG)} $cell]} {
            lappend values {*}[sink_arrivals $load]
        }
    }
    return $values
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
set leaf_insts {}
set group_insts {}
dict for {name level} $clock_levels {
    if {[string match clk_macro_* $name]} continue
    if {$level == 5} { lappend leaf_insts [$block findInst $name] }
    if {$level == 4} { lappend group_insts [$block findInst $name] }
}

proc balance_leaves {first last} {
    global leaf_insts gate_family buffer_family balance_margin db
    for {set round $first} {$round < $last} {incr round} {
        set all_values {}
        set leaf_ranges {}
        foreach inst $leaf_insts {
            set values [sink_arrivals $inst]
            lappend all_values {*}$values
            lappend leaf_ranges [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        set target [mean $all_values]
        set up 0
        set down 0
        foreach inst $leaf_insts leaf_range $leaf_ranges {
            lassign $leaf_range leaf_earliest leaf_latest
            set cell [[$inst getMaster] getName]
            set family [expr {[string match ICG* $cell] ? $gate_family : $buffer_family}]
            set position [lsearch -exact $family $cell]
            if {$position < 0} { fail "leaf [$inst getName] is a $cell, outside its family" }
            if {$leaf_latest > $target + $balance_margin && $position < [llength $family] - 1} {
                set new_cell [lindex $family [expr {$position + 1}]]
                incr up
            } elseif {$leaf_earliest < $target - 2 * $balance_margin && $position > 0} {
                set new_cell [lindex $family [expr {$position - 1}]]
                incr down
            } else {
                continue
            }
            if {![$inst swapMaster [$db findMaster $new_cell]]} { fail "cannot size [$inst getName] to $new_cell" }
        }
        puts [format "Balance round %d: target %.1f ps, %d leaves up, %d down" $round $target $up $down]
        if {$up + $down == 0} break
        # Legalize each round's sizes before timing them: legalized only after the last round, the tree read 3.0 ps
        # more insertion than the rounds had balanced (341.5 ps against 344.5 ps at SS, the trial on run 16's scan
        # database)
        detailed_placement
        estimate_parasitics -placement
        tree_statistics "balanced $round"
    }
}

balance_leaves 0 $balance_rounds

# Clock the early small leaves from a leaf buffer nearby
# A gate copy of a few lane registers at the smallest gate size still comes early: the lanes' copies of one register
# lie a lane apart, each a leaf of one to three registers, some behind a group buffer that drives only them (260.8 ps
# at SS against a mean of 311.7 ps on the first tree with every lane copy kept). Such a copy takes its clock from the
# output of the nearest leaf buffer of ungated registers instead, one stage later, each leaf buffer hosting at most
# one copy. The copy stays the only cell between its enable and its registers.
# Hung on other group buffers instead, 146 leaves moved, the groups that took them slowed, and the skew rose to 141.4
# ps (run 18's trials).
set host_reach 40.0
set host_max_registers 4
proc leaf_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
set all_values {}
set leaf_ranges {}
foreach inst $leaf_insts {
    set values [sink_arrivals $inst]
    lappend all_values {*}$values
    lappend leaf_ranges [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
set target [mean $all_values]
set hosts {}
foreach inst $leaf_insts {
    if {![string match clk_leaf_* [$inst getName]]} continue
    lappend hosts [list $inst {*}[centre_of $inst] [output_arrival $inst]]
}
set hosted {}
foreach inst $leaf_insts leaf_range $leaf_ranges {
    lassign $leaf_range leaf_earliest leaf_latest leaf_count
    set cell [[$inst getMaster] getName]
    if {$cell ne [lindex $gate_family 0] || $leaf_count > $host_max_registers} continue
    if {$leaf_earliest >= $target - 2 * $balance_margin} continue
    set term [leaf_input $inst]
    set current_arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    set leaf_mean [expr {($leaf_earliest + $leaf_latest) / 2}]
    lassign [centre_of $inst] x y
    set best ""
    set best_error [expr {abs($leaf_mean - $target)}]
    foreach entry $hosts {
        lassign $entry host host_x host_y host_arrival
        if {[dict exists $hosted [$host getName]]} continue
        set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
        if {$distance > $host_reach} continue
        # The copy's clock pin comes later by the host's output arrival, and the wire to it
        set shift [expr {$host_arrival - $current_arrival + 0.2 * $distance}]
        if {$leaf_latest + $shift > $target + $balance_margin} continue
        set error [expr {abs($leaf_mean + $shift - $target)}]
        if {$error < $best_error} {
            set best $host
            set best_error $error
        }
    }
    if {$best eq ""} continue
    dict set hosted [$best getName] [$inst getName]
    $term disconnect
    $term connect [[$best findITerm Y] getNet]
}
puts "Early gate copies clocked from a leaf buffer: [dict size $hosted]"
dict for {host guest} $hosted { puts "  $guest on $host" }
estimate_parasitics -placement
tree_statistics hosted
puts "Clock cells added: [dict size $clock_levels] on clk, of them $copies_added gate copies"

# Keep each leaf's clock slew within the limit
# Sign-off holds clock pins to 60 ps at TT. In run 19's routing the leaf nets lie mostly on M2 and M3, below the clock
# layers (u_icg_leaf_567: 23 um on M2, 29 um on M3, 15 um on M4), and this estimate reads the dense ones low. Run 19's
# routed extraction against its tree's estimate, leaf by leaf at SS (runs/20-leaf-slew.rst):
#   u_lane0.u_rx_copy_gate.u_icg_leaf_567, ICGx5, 32 registers: 64.9 ps here, 78.9 ps routed, 64.0 ps routed at TT
#   u_copy.u_copy_gate.u_icg_leaf_717, ICGx5, 32 registers:      63.2 ps here, 77.0 ps routed, 63.0 ps routed at TT
#   u_copy.u_copy_gate.u_icg_leaf_701, ICGx5, 32 registers:      59.9 ps here, 72.8 ps routed, 59.7 ps routed at TT
# Routed over estimated is at most 1.22 at SS there, and routed TT over routed SS at most 0.82 for gate copies (the
# wire's share, which the corner does not move, is large); buffers read 0.70. From SS here to TT routed that is 1.0
# for run 19's ICGx5 copies, but a larger gate leaves more of the slew to the wire: in run 20's routed trial of a
# 54 ps rule the resized copies read 1.16 to 1.30 (u_icg_leaf_717, ICGx6p67DC: 48.3 ps here, 57.9 ps at TT routed,
# the worst pin, 2.1 ps under the limit). The limit is 48 ps: its sizes put on that trial's routing in place read
# 55.6 ps at worst at TT (run 19's routing with run 19's sizes: 64.0 ps). 48 x 1.20 is 57.6 ps; a copy with
# u_icg_leaf_726's 1.30 would pass 60 ps between 46 and 48 ps here, which no pin did in that reading.
# A leaf over the limit moves up its slew family one size a round, until no leaf moves. Three rounds were too few
# for a leaf that the tree builder gave an ICGx2 (run 23's first try: u_requant.u_commit_gate.u_icg, 99.3 ps as
# ICGx2, 50.5 ps as ICGx5 after the third round, which stopped the stage). The family differs from the balance
# rounds' by leaving out ICGx4DC: it is faster than ICGx5 but drives a slower edge (the routed leaf 567 read 64.0 ps
# at TT as ICGx5, 70.2 ps as ICGx4DC, 55.1 ps as ICGx6p67DC and 51.7 ps as ICGx8DC), so an ICGx5 or ICGx4DC goes to
# ICGx6p67DC. Run 19's rule, one step of the balance family at 78 ps, had taken some ICGx5 copies to ICGx4DC.
set leaf_slew_limit 48.0
set slew_gate_family {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
proc leaf_output_slew {inst} {
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set worst 0.0
    foreach term [[$output getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set slew [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
# The next size up for the slew: ICGx4DC sits between ICGx5 and ICGx6p67DC
proc slew_next_size {cell} {
    global slew_gate_family buffer_family
    if {$cell eq "ICGx4DC_ASAP7_75t_SL"} { return ICGx6p67DC_ASAP7_75t_SL }
    set family [expr {[string match ICG* $cell] ? $slew_gate_family : $buffer_family}]
    set position [lsearch -exact $family $cell]
    if {$position < 0 || $position == [llength $family] - 1} { return "" }
    return [lindex $family [expr {$position + 1}]]
}
set slew_resized {}
set slew_at_largest {}
for {set round 0} {$round < [llength $slew_gate_family]} {incr round} {
    set up 0
    foreach inst $leaf_insts {
        set slew [leaf_output_slew $inst]
        if {$slew <= $leaf_slew_limit} continue
        set cell [[$inst getMaster] getName]
        set new_cell [slew_next_size $cell]
        if {$new_cell eq ""} {
            dict set slew_at_largest [$inst getName] $slew
            continue
        }
        if {![$inst swapMaster [$db findMaster $new_cell]]} { fail "cannot size [$inst getName] to $new_cell" }
        puts [format "Slew round %d: %s %.1f ps at SS, %s to %s" $round [$inst getName] $slew $cell $new_cell]
        dict set slew_resized [$inst getName] $new_cell
        incr up
    }
    puts "Slew round $round: $up leaves up"
    if {$up == 0} break
    detailed_placement
    estimate_parasitics -placement
}
# A leaf at the largest size that still reads over the limit here is one of a few registers spread wide, whose wire
# the router lays partly on M6 and M7 where this estimate takes the clock's fitted wire: run 19's
# u_lane0.u_rx_copy_gate.u_icg_leaf_574, an ICGx6p67DC for 8 lane copies over 80 um, read 70.7 ps at SS here and
# 48.0 ps at TT routed. Such a leaf is listed and left; any other leaf over the limit stops the stage.
set worst_leaf_slew 0.0
set left_over {}
foreach inst $leaf_insts {
    set slew [leaf_output_slew $inst]
    if {$slew > $leaf_slew_limit} {
        if {[slew_next_size [[$inst getMaster] getName]] ne ""} {
            fail "leaf [$inst getName] is still over $leaf_slew_limit ps of slew at SS ([format %.1f $slew] ps)"
        }
        lappend left_over [$inst getName]
        puts [format "Slew: %s at the largest size, %.1f ps at SS here, left" [$inst getName] $slew]
        continue
    }
    if {$slew > $worst_leaf_slew} { set worst_leaf_slew $slew }
}
puts [format "Worst leaf slew at SS: %.1f ps (limit here %.1f ps), %d leaves resized for it, %d at the largest size\
 left over it" $worst_leaf_slew $leaf_slew_limit [dict size $slew_resized] [llength $left_over]]
tree_statistics "slew"

# Hold every clock cell in place
# The balance rounds resize leaves in place, which overlaps their neighbours. Left PLACED, the clock cells were moved
# by the legalization after the hold repair (one gate copy by 8.6 um, its latest register 6.7 ps later); set FIRM
# before their legalization, the resized cells could not be legalized (DPL-0033, run 17). Legalized in the rounds,
# they are set FIRM for the repair, whose legalization then moves only other cells.
detailed_placement
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(BUF|ICG|CKINV|INV)} $master]} continue
    # The tree's own cells, every clock gate, and the APB clock's buffers, which drive nets of type CLOCK
    set clock_cell [expr {[dict exists $clock_levels [$inst getName]] || [string match ICG* $master]}]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {!$clock_cell} continue
    $inst setPlacementStatus FIRM
    lappend clock_cells [list $inst $master [$inst getLocation]]
}
puts "Clock cells held in place: [llength $clock_cells]"
estimate_parasitics -placement
tree_statistics legalized
if {[info exists ::env(CTS_TREE_ONLY)]} {
    # Trial of the tree alone, without the repair
    write_db $cts_output
    exit 0
}

# Constrain again with the tree in place
# Signoff reads the SDC with clock_tree_built set, so port delays then count from the mean register arrival.
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength [get_clocks -quiet clk]] != 1} { fail "clk is missing after the SDC was read again" }
puts [format "Before repair: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair setup at the slow corner and hold at the fast one, SRAM inputs included
# Setup repair is bounded in passes: at the first pass the netlist misses the period by far more than repair can mend.
# scan_en stays free for the electrical repair: held at 0 by case analysis it is a constant that repair leaves alone,
# and the clock gates' copies hang on it unbuffered (run 08: 1,011 pins over the slew limit, 839 ps at worst)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# A margin of 30 ps goes to what routing takes (run 08: 0.0 ps on the estimate, -114.6 ps at global route).
repair_timing -setup -setup_margin 30 -max_passes 10 -repair_tns 50
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 25

# Repair hold along the chains too, with scan_en free
# The functional SDC holds scan_en low, which hides the chains' QN to SI paths. Their setup is left to the shift
# mode: scan_en has a 4 ns budget there, which the functional period cannot hold.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 25
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# The repair must leave every clock cell as the tree built it
set clock_cells_changed 0
foreach entry $clock_cells {
    lassign $entry inst master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        puts "Clock cell [$inst getName] changed in the repair: $master at $location, now [[$inst getMaster] getName] at [$inst getLocation]"
        incr clock_cells_changed
    }
}
if {$clock_cells_changed > 0} { fail "the repair changed $clock_cells_changed clock cells" }
tree_statistics repaired

# Report the tree and the slack
set report [open $output_dir/reports/cts.txt w]
puts $report "hold_buffers $hold_buffers"
foreach corner {SS FF} {
    puts $report "setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    puts $report "setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    puts $report "hold_wns_${corner}_ps [format %.1f [sta::worst_slack -min -corner $corner]]"
    puts $report "hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -min -corner $corner]]"
}
close $report
puts "Hold buffers inserted: $hold_buffers"
# No report_clock_latency here: after this script's procedures it stopped with 'invalid command name "1f"' (the trial
# on run 16's scan database); the tree's arrivals are in the lines above and in the project's clock report.
report_worst_slack -max
report_worst_slack -min
write_db $cts_output
