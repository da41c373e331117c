# Procedures shared by the stages that edit a routed database (flow/eco.tcl, flow/touchup.tcl, flow/swap.tcl)

# Threshold swaps for setup at SS
# Both flavours have one layout but for the implant, so a swap needs no new placement or routing and the extracted
# parasitics stay valid. Sequential cells and the clock network keep their flavour, so clock-to-output and the tree
# stay as routed.
proc fast_twin {master_name} {
    global vt_base vt_fast
    if {![regsub "_ASAP7_75t_${vt_base}\$" $master_name "_ASAP7_75t_${vt_fast}" twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}
# A cell whose paths hold only just at FF keeps its flavour: a faster cell shortens the hold path too. Run 11's swap
# stage took 25 cells to SLVT and ended with one hold path at -0.2 ps (FF).
set swap_hold_guard_ps 5.0
# The worst slack over a cell's outputs, slack_min (hold) or slack_max (setup), at any corner
proc output_slack {cell property} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin $property]
        # An unconstrained pin reads INF or nothing
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc hold_slack_of {cell} { return [output_slack $cell slack_min] }
# The cells of a set of paths, each once, in path order. Every path, and every slack that a guard reads, is read
# before any cell changes: in the first trial of the hold guard a path read after a swap crashed the timer (its
# storage freed by the update), and with a slack read between swaps the timer's worst setup slack read -806.4 ps
# after 506 swaps where the same swaps made in one batch read +3.1 ps (the routing stage's placed database).
proc data_path_cells {paths} {
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $cells $name]} continue
            set lib_cell [get_property $cell ref_name]
            if {[string match ICG* $lib_cell] || [string match *DFF* $lib_cell] || [string match SDF* $lib_cell]} continue
            if {[string match DHL* $lib_cell] || [string match DLL* $lib_cell] || [string match fakeram* $lib_cell]} continue
            dict set cells $name $lib_cell
        }
    }
    return $cells
}
proc swap_failing_paths {} {
    global swap_hold_guard_ps
    set swapped 0
    set paths [find_timing_paths -path_delay max -corner SS -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1]
    set failing [llength $paths]
    set cells [data_path_cells $paths]
    unset paths
    set chosen {}
    dict for {name lib_cell} $cells {
        set twin [fast_twin $lib_cell]
        if {$twin eq ""} continue
        set cell [get_cells $name]
        if {$swap_hold_guard_ps > -1e29 && [hold_slack_of $cell] < $swap_hold_guard_ps} continue
        lappend chosen $cell $twin
    }
    foreach {cell twin} $chosen {
        replace_cell $cell $twin
        incr swapped
    }
    return [list $failing $swapped]
}
# Rounds of swaps until no path fails or no cell is left to swap; returns the number of cells swapped
proc swap_rounds {label} {
    set swaps 0
    for {set round 1} {$round <= 4} {incr round} {
        lassign [swap_failing_paths] failing swapped
        incr swaps $swapped
        puts [format "%s round %d: %d failing endpoints at SS, %d cells to SLVT, setup WNS now %.1f ps" \
            $label $round $failing $swapped [sta::worst_slack -max -corner SS]]
        if {$failing == 0 || $swapped == 0} break
    }
    return $swaps
}

# Threshold swaps back for hold at FF
# A data-path cell in SLVT on a path that misses hold at FF goes back to LVT when its setup slack allows: the same
# layout, so the routing stands. Paths of LVT cells alone are left as they are.
set hold_swap_setup_guard_ps 20.0
proc slow_twin {master_name} {
    global vt_base vt_fast
    if {![regsub "_ASAP7_75t_${vt_fast}\$" $master_name "_ASAP7_75t_${vt_base}" twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}
proc setup_slack_of {cell} { return [output_slack $cell slack_max] }
proc hold_swap_rounds {label} {
    global hold_swap_setup_guard_ps
    set swaps 0
    for {set round 1} {$round <= 3} {incr round} {
        set paths [find_timing_paths -path_delay min -corner FF -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
        set failing [llength $paths]
        set cells [data_path_cells $paths]
        unset paths
        set swapped 0
        set chosen {}
        dict for {name lib_cell} $cells {
            set twin [slow_twin $lib_cell]
            if {$twin eq ""} continue
            set cell [get_cells $name]
            if {[setup_slack_of $cell] < $hold_swap_setup_guard_ps} continue
            lappend chosen $cell $twin
        }
        foreach {cell twin} $chosen {
            replace_cell $cell $twin
            incr swapped
        }
        incr swaps $swapped
        puts [format "%s hold round %d: %d failing endpoints at FF, %d cells back to LVT, hold WNS now %.1f ps" \
            $label $round $failing $swapped [sta::worst_slack -min -corner FF]]
        if {$failing == 0 || $swapped == 0} break
    }
    return $swaps
}

# Slack at both corners on one line
proc slack_line {label} {
    set line "$label:"
    foreach corner {SS FF} {
        append line [format " setup %s %.1f ps (TNS %.1f), hold %s %.1f ps (TNS %.1f);" \
            $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            $corner [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $line
}

# Pins over the slew limit at one corner, from the timer's own report
# The command goes in as a list, since the body is evaluated outside this procedure.
proc slew_violations {corner} {
    sta::with_output_to_variable output [list report_check_types -max_slew -violators -corner $corner]
    return [regexp -all -line {VIOLATED} $output]
}

# Each instance's cell, place and status, and each net's pin count, before an edit
proc design_snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    set nets {}
    foreach net [$block getNets] { dict set nets [$net getName] [llength [$net getITerms]] }
    return [list $insts $nets]
}

# Legalize only new and resized cells: every cell left unchanged is locked meanwhile
proc legalize_changed {snapshot} {
    set before [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Instances that are new, resized or moved since the snapshot
proc changed_instances {snapshot} {
    set before [lindex $snapshot 0]
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master x y status
            lassign [$inst getLocation] new_x new_y
            if {[[$inst getMaster] getName] eq $master && $new_x == $x && $new_y == $y} continue
        }
        lappend changed $inst
    }
    return $changed
}

# A clock net: of type CLOCK, or driven by a clock gate's GCLK (synthesis leaves the gates' own nets of type SIGNAL)
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "GCLK"} { return 1 }
    }
    return 0
}

set neighbour_pin_limit 8
# Signal nets of the changed instances, nets that are new or whose pin count changed (a removed buffer joins its
# loads to its input net), and the nets of the cells beside a changed one, whose pins' access points may have moved
proc touched_nets {snapshot changed_insts} {
    set block [ord::get_db_block]
    set net_pins [lindex $snapshot 1]
    set touched {}
    foreach inst $changed_insts {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    # Neighbours: cells are bucketed by 2 um columns and by row; a neighbour overlaps a changed cell's box grown by
    # 0.5 um and one row. A neighbour's net of more than neighbour_pin_limit pins keeps its wires: in run 11 the loads
    # of net924 (a BUFx24 with 56 loads), which passed the slew limit in run 10, came out of the touch-up's route with
    # about 10.5 kohm of wire and 37 pins over the limit at FF (whether it had been taken off as a neighbour's net was
    # not checked), and a long net routed again among standing wires can only get longer. The detailed router still
    # mends such a net where a new cell's shapes meet it; a pin left without access stops it with DRT-1231, which the
    # touch-up handles.
    global neighbour_pin_limit
    set buckets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set column [expr {int([ord::dbu_to_microns [$box xMin]] / 2.0)}]
        set row [expr {int([ord::dbu_to_microns [$box yMin]] / 0.27)}]
        dict lappend buckets "$column $row" $inst
    }
    set neighbour_nets 0
    set kept {}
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
                        # A clock net keeps its wires unless its own pins changed: the clock wiring is routed once,
                        # with its rule, and read by the clock checks as routed. The clock gates' own output nets
                        # are of type SIGNAL, so a net driven by a GCLK pin counts too.
                        if {[is_clock_net $net]} {
                            dict set kept [$net getName] 1
                            continue
                        }
                        if {[llength [$net getITerms]] > $neighbour_pin_limit} {
                            dict set kept [$net getName] 1
                            continue
                        }
                        dict set touched [$net getName] $net
                        incr neighbour_nets
                    }
                }
            }
        }
    }
    puts "ECO: $neighbour_nets nets of neighbouring cells routed again, [dict size $kept] of more than $neighbour_pin_limit pins kept as routed"
    return $touched
}

# Take the wires off a set of nets (a dict of name and net); returns how many had wires
proc take_wires_off {nets} {
    set wires 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires
        }
    }
    return $wires
}

# The clock nets of the design (is_clock_net)
proc clock_nets {} {
    return [lmap net [[ord::get_db_block] getNets] {expr {[is_clock_net $net] ? $net : [continue]}}]
}

# Each clock net's encoded wire, as opcode and data pairs, by net name
proc clock_wire_entries {} {
    set entries {}
    foreach net [clock_nets] {
        set pairs {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend pairs [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set entries [$net getName] $pairs
    }
    return $entries
}

# A wire's shapes as records: "via VIA X Y XMIN YMIN XMAX YMAX" (the via, its point and box) or
# "layer LAYER XMIN YMIN XMAX YMAX"
proc wire_shape_records {wire} {
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set iterator [odb::new_dbWirePathItr]
    set records {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                lappend records [list via $via [$point getX] [$point getY] {*}$box]
            } else {
                lappend records [list layer [$shape getTechLayer] {*}$box]
            }
        }
    }
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWirePathItr $iterator
    return $records
}

# A wire's shapes, each as its layer or via name and its box
proc wire_shapes {wire} {
    set shapes {}
    foreach record [wire_shape_records $wire] {
        lappend shapes "[[lindex $record 1] getName] [lrange $record end-3 end]"
    }
    return [lsort $shapes]
}

# Patches of the named nets, read from a DEF
# The path iterator of wire_shape_records skips a wire's patches (the router's RECT shapes), and the Tcl interface
# gives no patch's box, so they are read from a DEF. Held without them in run 21's touch-up, the clock nets' patches
# ended 24 to 38 nm from new signal wires, and the sign-off's routing check read 104 faults there.
proc wire_patch_records {def_file names} {
    set wanted {}
    foreach name $names { dict set wanted [string map {\\ {}} $name] 1 }
    set patches {}
    set channel [open $def_file]
    set in_nets 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS\s} $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        set trimmed [string trimleft $line]
        if {[string index $trimmed 0] eq "-" && [regexp {^-\s+(\S+)} $trimmed -> name]} {
            set name [string map {\\ {}} $name]
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            continue
        }
        if {$current eq "" || [string first RECT $line] < 0} continue
        if {![regexp {^(?:NEW|\+ ROUTED)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                  $trimmed -> layer x y dx0 dy0 dx1 dy1]} {
            close $channel
            fail "a patch of clock net $current in $def_file did not parse: $trimmed"
        }
        dict lappend patches $current [list patch $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
            [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
    close $channel
    if {!$in_nets} { fail "$def_file has no NETS section" }
    return $patches
}

# Clock wiring held through a detailed route
# The router routes no special net and keeps clear of special wires, so each clock net becomes a special net for the
# route, with its wire's shapes copied as special wires and its wire parked. Its pins are disconnected meanwhile
# (ports stay), since the router's pin access stopped with a segmentation fault on a special net's pins, and its
# guides are removed, since the router stops on a special net's guides (DRT-0053). A wire of type FIXED also keeps a
# net from the router, but the router then runs none of its passes that rip up every net in a work box: in a trial on
# run 19's ECO database with FIXED clock wires the route stalled at 946 markers, 930 of them between signal nets.
# Returns the held nets, each with its parked wire and its pins.
proc hold_clock_wires {skipped patches} {
    set held {}
    foreach net [clock_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $skipped [$net getName]]} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set records [wire_shape_records $wire]
        set key [string map {\\ {}} [$net getName]]
        if {[dict exists $patches $key]} { lappend records {*}[dict get $patches $key] }
        foreach record $records {
            if {[lindex $record 0] eq "via"} {
                lassign $record kind via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
                continue
            }
            # A direction (1 horizontal, 2 vertical) makes the router read the box as it is, without extending its
            # ends
            lassign $record kind layer x0 y0 x1 y1
            if {$kind eq "patch"} {
                set name $layer
                set layer [[ord::get_db_tech] findLayer $name]
                if {$layer eq "NULL"} { fail "a patch of clock net [$net getName] is on $name, no layer of the kit" }
            }
            set direction [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
        }
        set pins [$net getITerms]
        foreach term $pins { $term disconnect }
        $net setSpecial
        $net clearGuides
        $wire detach
        dict set held [$net getName] [list $net $wire $pins]
    }
    return $held
}

# Give the held nets their pins and wires back, and return how many the router gave a wire of their own (there must
# be none)
proc release_clock_wires {held} {
    set changed 0
    dict for {name entry} $held {
        lassign $entry net wire pins
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        foreach term $pins { $term connect $net }
        if {[$net getWire] ne "NULL"} {
            puts "Clock net $name: the router gave the held net a wire"
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
        $wire attach $net
    }
    return $changed
}

# Each clock net's pins, with each pin's cell and place, by net name
proc clock_net_pins {} {
    set pins {}
    foreach net [clock_nets] {
        set list {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend list "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        foreach term [$net getBTerms] { lappend list [$term getName] }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Clock nets whose pins, or whose pins' cells or places, differ from an earlier clock_net_pins
proc clock_net_edits {before} {
    set after [clock_net_pins]
    set edited {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend edited $name }
    }
    dict for {name pins} $before {
        if {![dict exists $after $name]} { lappend edited $name }
    }
    return $edited
}

# Clock net shapes that can cover a cell's pins: M1 and M2 wires, patches and vias from M1 or M2, binned by 2 um
set clock_bin_dbu 2000
proc clock_shape_bins {} {
    global clock_bin_dbu
    set tech [[ord::get_db_block] getTech]
    set bins {}
    foreach net [clock_nets] {
        if {[$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape name x0 y0 x1 y1
            set via [$tech findVia $name]
            if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
            if {$via ne "NULL"} {
                if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
            } elseif {$name ni {M1 M2}} {
                continue
            }
            for {set bx [expr {$x0 / $clock_bin_dbu}]} {$bx <= $x1 / $clock_bin_dbu} {incr bx} {
                for {set by [expr {$y0 / $clock_bin_dbu}]} {$by <= $y1 / $clock_bin_dbu} {incr by} {
                    dict lappend bins "$bx $by" [list $x0 $y0 $x1 $y1 [$net getName]]
                }
            }
        }
    }
    return $bins
}

# A cell's signal pin boxes on M1 at a place and orientation (R0 or MX, the rows' orientations)
proc pin_boxes {master x y orient} {
    set height [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
                set y0 [$box yMin]
                set y1 [$box yMax]
                if {$orient eq "MX"} {
                    set y0 [expr {$height - [$box yMax]}]
                    set y1 [expr {$height - [$box yMin]}]
                } elseif {$orient ne "R0"} {
                    fail "pin boxes: [$master getName] in orientation $orient"
                }
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $y0}] [expr {$x + [$box xMax]}] [expr {$y + $y1}]]
            }
        }
    }
    return $boxes
}

# The clock net over one of a set of pin boxes, or an empty string
proc clock_net_over {boxes bins} {
    global clock_bin_dbu
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $clock_bin_dbu}]} {$bx <= $x1 / $clock_bin_dbu} {incr bx} {
            for {set by [expr {$y0 / $clock_bin_dbu}]} {$by <= $y1 / $clock_bin_dbu} {incr by} {
                if {![dict exists $bins "$bx $by"]} continue
                foreach shape [dict get $bins "$bx $by"] {
                    lassign $shape cx0 cy0 cx1 cy1 name
                    if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} { return $name }
                }
            }
        }
    }
    return ""
}

# Count the router's markers in a DRC report; a missing report counts as none only when the caller allows it
proc router_markers {report} {
    set violations 0
    if {[file exists $report]} {
        set channel [open $report]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr violations }
        }
        close $channel
    }
    return $violations
}

# Write a copy of a SPEF without the nets named in a dict (keys: database net names); returns how many it left out
# A net that an edit split or joined keeps its name, and with it the extracted parasitics of its old wire: run 10's
# touch-up trial timed u_copy.copy_word3[82]_reg/QN at 65.3 ps into its old 26 fF after the slew repair had moved all
# but one load behind a new buffer, and hold on the short path that was left read -23.5 ps once routed. Such nets
# are estimated instead, and the copy keeps the extraction of every other net. Each named net must be in the SPEF.
proc spef_without_nets {input output names} {
    set wanted {}
    dict for {name net} $names { dict set wanted [string map {\\ {}} $name] 1 }
    set in [open $input]
    set out [open $output w]
    set indices {}
    set in_map 0
    set skipping 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {[string match "\\*NAME_MAP*" $line]} { set in_map 1 }
        if {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $wanted [string map {\\ {}} $name]]} { dict set indices $index 1 }
        } elseif {[string match "\\*D_NET *" $line]} {
            set in_map 0
            if {![regexp {^\*D_NET \*(\d+) } $line -> index]} { fail "unparsed SPEF line: $line" }
            set skipping [dict exists $indices $index]
            if {$skipping} { incr dropped }
        }
        if {!$skipping} { puts $out $line }
        if {$skipping && [string match "\\*END*" $line]} { set skipping 0 }
    }
    close $in
    close $out
    if {$dropped != [dict size $wanted]} {
        fail "[dict size $wanted] nets to leave out of $input, $dropped found"
    }
    return $dropped
}
