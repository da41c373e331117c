# Scan insertion of sousse_ard
source flow/settings.tcl
set_thread_count $thread_count

# SCAN_STEP replace swaps the flip-flops only, stitch swaps what is left and stitches by placement.
set scan_step stitch
if {[info exists ::env(SCAN_STEP)]} { set scan_step $::env(SCAN_STEP) }
if {$scan_step ni {replace stitch}} { fail "SCAN_STEP must be replace or stitch, not $scan_step" }
set scan_input $build_dir/placed.odb
set scan_output $build_dir/scan.odb
if {[info exists ::env(SCAN_INPUT)]} { set scan_input $::env(SCAN_INPUT) }
if {[info exists ::env(SCAN_OUTPUT)]} { set scan_output $::env(SCAN_OUTPUT) }
set output_dir [file dirname $scan_output]

read_db $scan_input
read_timing_libs SS
read_mode_sdc func
set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins of the plain flip-flops
# The kit's SDFH has only QN, like DFFHQN, so D, CLK and QN move over unchanged and every chain inverts.
set twin_of {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Stop on flip-flops that no chain can take
# Reset-synchronizer flops (DFFASRHQN) stay out of the chains, since no scan flop has an asynchronous reset.
set async_flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $cell]} {
        lappend async_flops [$inst getName]
    } elseif {[regexp {^(DFFL|SDFL|DHL|DLL|DFFHQx4|DFFLQx4)} $cell]} {
        fail "[$inst getName] ($cell) has no rising-edge scan twin"
    }
}
puts "Flip-flops kept out of the chains (asynchronous reset): [llength $async_flops]"

# Find the scan enable after the port buffer, where the clock gates take it
set enable_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} { lappend enable_nets $net }
}
if {[llength $enable_nets] == 1} {
    set enable_net [lindex $enable_nets 0]
} else {
    set enable_net [[$block findBTerm scan_en] getNet]
}
if {$enable_net eq "NULL"} { fail "scan_en has no net" }
puts "Scan enable net: [$enable_net getName]"

# Note where fixed cells sit in each row: taps, endcaps and the scripted registers
set row_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Check a span against the fixed cells of its row, the cell itself aside
proc span_is_free {y left right self} {
    global row_spans
    if {![dict exists $row_spans $y]} { return 1 }
    foreach span [dict get $row_spans $y] {
        lassign $span span_left span_right inst
        if {$inst eq $self} continue
        if {$left < $span_right && $span_left < $right} { return 0 }
    }
    return 1
}

# Replace each plain flip-flop by its twin in place
# A fixed register keeps its origin where the wider twin fits; otherwise it moves by up to four sites (0.22 um),
# within the slot that the register placement reserved for it.
# Take the fixed ones row by row from the right, so each can move left into the room it leaves
set fixed_order {}
set free_order {}
foreach inst [$block getInsts] {
    if {![dict exists $twin_of [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        lassign [$inst getLocation] x y
        lappend fixed_order [list $y $x $inst]
    } else {
        lappend free_order $inst
    }
}
set fixed_order [lmap entry [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $fixed_order]] { lindex $entry 2 }]
set replaced 0
set shifted 0
foreach inst [concat $fixed_order $free_order] {
    set cell [[$inst getMaster] getName]
    set twin [$db findMaster [dict get $twin_of $cell]]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    if {$status in {FIRM LOCKED FIXED}} {
        set width [$twin getWidth]
        set found 0
        foreach step {0 -1 -2 -3 -4 1 2} {
            set left [expr {$x + $step * $site_width}]
            if {[span_is_free $y $left [expr {$left + $width}] $inst]} {
                set found 1
                break
            }
        }
        if {!$found} { fail "no room for the scan twin of $name" }
        if {$step != 0} { incr shifted }
        set x $left
    }
    set connections {}
    foreach pin {D CLK QN} { dict set connections $pin [[$inst findITerm $pin] getNet] }
    set scan_inst [odb::dbInst_create $block $twin "${name}_scan_twin"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $connections {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    if {$status ne "NONE"} { $scan_inst setPlacementStatus $status }
    if {$group ne "NULL"} { $group addInst $scan_inst }
    if {$status in {FIRM LOCKED FIXED}} {
        set spans {}
        foreach span [dict get $row_spans $y] {
            if {[lindex $span 2] ne $inst} { lappend spans $span }
        }
        lappend spans [list $x [expr {$x + [$twin getWidth]}] $scan_inst]
        dict set row_spans $y $spans
    }
    incr replaced
}
global_connect
puts "Flip-flops replaced by scan twins: $replaced, fixed ones moved: $shifted"

if {$scan_step eq "replace"} {
    write_db $scan_output
    exit
}

# Trace a pin back to its source through buffers, inverters and clock gates
proc source_of {iterm through_gates} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return ""
}

# Follow a net forward through buffers and inverters to the pins that it finally reaches
proc sinks_of {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend sinks {*}[sinks_of [$output getNet]] }
        } else {
            lappend sinks $term
        }
    }
    if {[llength [$net getBTerms]] > 0} { lappend sinks port }
    return $sinks
}

# Sort the scan flip-flops by clock domain
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [source_of [$inst findITerm CLK] 1]
    if {[lindex $root 0] ne "port" || [lindex $root 1] ni {clk apb_pclk}} {
        fail "[$inst getName] is clocked from [lindex $root end], not from clk or apb_pclk"
    }
    dict set domain_of $inst [lindex $root 1]
    lappend flops $inst
}

# Find the synchronizers' first stages: a foreign flop in, one flop of the own domain out
# A first stage is always followed by its second stage in a chain, so it never drives another flop's scan input.
set second_of {}
foreach inst $flops {
    set data_source [source_of [$inst findITerm D] 0]
    if {[lindex $data_source 0] ne "inst"} continue
    set driver [lindex $data_source 1]
    if {![dict exists $domain_of $driver] || [dict get $domain_of $driver] eq [dict get $domain_of $inst]} continue
    set sinks [sinks_of [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1 || [lindex $sinks 0] eq "port"} continue
    set next [[lindex $sinks 0] getInst]
    if {[[lindex $sinks 0] getMTerm] ne [[$next getMaster] findMTerm D]} continue
    if {![dict exists $domain_of $next] || [dict get $domain_of $next] ne [dict get $domain_of $inst]} continue
    dict set second_of $inst $next
}
foreach inst $flops {
    if {[string match *first_stage* [$inst getName]] && ![dict exists $second_of $inst]} {
        fail "[$inst getName] looks like a synchronizer's first stage, but its stages could not be traced"
    }
}
puts "Synchronizer first stages kept ahead of their second stage: [dict size $second_of]"

# Group each domain's flip-flops into units, a synchronizer pair being one unit
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set seconds [dict values $second_of]
set units {clk {} apb_pclk {}}
foreach inst $flops {
    if {[lsearch -exact $seconds $inst] >= 0} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    dict lappend units [dict get $domain_of $inst] [list {*}[centre_of $inst] $members]
}

# Order a band west to east along its lower half and back along its upper half, so both chain ends face the west pins
proc order_band {band} {
    set by_y [lsort -integer -index 1 $band]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
    set chain {}
    foreach unit [concat $lower $upper] { lappend chain {*}[lindex $unit 2] }
    return $chain
}

# Cut a domain into horizontal bands of equal flip-flop count, one band a chain
proc cut_bands {domain_units count} {
    set total 0
    foreach unit $domain_units { incr total [llength [lindex $unit 2]] }
    set sorted [lsort -integer -index 1 $domain_units]
    set chains {}
    set band {}
    set taken 0
    foreach unit $sorted {
        lappend band $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= round(double($total) * ([llength $chains] + 1) / $count) && [llength $chains] < $count - 1} {
            lappend chains [order_band $band]
            set band {}
        }
    }
    lappend chains [order_band $band]
    return $chains
}

# Fifteen chains in clk, bottom band first, and the last one in apb_pclk
set core_chain_count 15
set chains [cut_bands [dict get $units clk] $core_chain_count]
lappend chains [order_band [dict get $units apb_pclk]]
if {[llength $chains] != 16} { fail "[llength $chains] chains built, 16 expected" }

# Place a port buffer next to its pin
proc place_near_pin {inst bterm} {
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Drive the scan inputs through a buffer each
set buffer_master [$db findMaster $buffer_cell]
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set chain_net [odb::dbNet_create $block "scan_in_chain_$index"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $chain_net
    place_near_pin $buffer $bterm
    dict set chain_heads $index $chain_net
}

# Remove buffers and tie cells left driving nothing, and their nets
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} return
        set driver [$term getInst]
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set cell [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $cell]} return
    set input_net ""
    if {[string match BUF* $cell]} { set input_net [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input_net ne "" && $input_net ne "NULL"} { remove_dead_drivers $input_net }
}

# Stitch each chain: scan input, then each flop's QN to the next flop's SI
file mkdir $output_dir/reports
set report [open $output_dir/reports/scan_chains.txt w]
puts $report "chain domain length first last"
for {set index 0} {$index < 16} {incr index} {
    set chain [lindex $chains $index]
    set previous [dict get $chain_heads $index]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Drive scan_out from the chain's end through a buffer of its own
    # Synthesis tied the port low, and its tie net may also drive constant functional outputs, so the port leaves
    # that net rather than taking it over.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        # A tie net left with the port's name would short the port to it in a written netlist
        if {[$old_net getName] eq [$bterm getName]} { $old_net rename "scan_out_tie_$index" }
    }
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    place_near_pin $buffer $bterm
    if {$old_net ne "NULL"} { remove_dead_drivers $old_net }

    set domain [dict get $domain_of [lindex $chain 0]]
    puts $report "$index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts [format "Chain %2d in %-8s %5d flops" $index $domain [llength $chain]]
}
close $report

# Check every chain link: each scan flop's SI is driven, each chain's domain is one clock
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} { fail "[$inst getName] has no scan input" }
    if {[[$inst findITerm SE] getNet] ne $enable_net} { fail "[$inst getName] has no scan enable" }
}
for {set index 0} {$index < 16} {incr index} {
    set domains {}
    foreach inst [lindex $chains $index] { dict set domains [dict get $domain_of $inst] 1 }
    if {[dict size $domains] != 1} { fail "chain $index mixes clocks [dict keys $domains]" }
}

# Write the chain order for the shift simulation
set order [open $output_dir/scan_order.txt w]
for {set index 0} {$index < 16} {incr index} {
    foreach inst [lindex $chains $index] { puts $order "$index [$inst getName]" }
}
close $order

# Buffer the scan enable and legalize the wider flops
# The functional SDC holds scan_en at 0, and a constant net has no slew to repair, so the case is lifted here.
global_connect
set_parasitic_estimates
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
write_db $scan_output
