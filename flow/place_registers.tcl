# Scripted register placement beside the SRAM data pins
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/pdn.odb
set block [ord::get_db_block]

# Index every register bit by its name stem and bit indices
set register_bits {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    # Bus bits carry escaped brackets in the database
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*?)((?:\[\d+\])+)_reg$} $name -> stem indices]} {
        set key [lmap index [regexp -all -inline {\d+} $indices] { format %05d $index }]
        dict lappend register_bits $stem [list [join $key .] $inst]
    } elseif {[regexp {^(.*)_reg$} $name -> stem]} {
        dict lappend register_bits $stem [list 00000 $inst]
    }
}

# Return the register bits of the first stem that exists, in bit order
proc register {stems} {
    global register_bits
    foreach stem $stems {
        if {[dict exists $register_bits $stem]} {
            return [lmap bit [lsort -index 0 [dict get $register_bits $stem]] { lindex $bit 1 }]
        }
    }
    fail "no register named [join $stems { or }]"
}

# Rows of the core, with the space already taken by taps and endcaps
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}
set bottom_row_y [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [format %.3f [ord::dbu_to_microns [$box yMin]]] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# Find the row segment that holds x at height y, allowing for the row ends snapped to the site grid
proc row_at {x y} {
    global rows row_height
    foreach row $rows {
        lassign $row row_y row_left row_right orient
        if {$y >= $row_y && $y < $row_y + $row_height && $x >= $row_left - 1.0 && $x <= $row_right + 1.0} { return $row }
    }
    return {}
}

# Find the row segment at height y nearest to x
proc row_near {x y} {
    global rows row_height
    set best {}
    set best_distance 1e9
    foreach row $rows {
        lassign $row row_y row_left row_right orient
        if {$y < $row_y || $y >= $row_y + $row_height} continue
        set distance [expr {$x < $row_left ? $row_left - $x : ($x > $row_right ? $x - $row_right : 0)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}

# Place one cell at the first free site from x in direction step, in the row that holds y
# Each slot is as wide as the scan flop, so scan replacement later keeps every register on its site.
set slot_width 1.404
set placed_count 0
set report [open $report_dir/registers_scripted.txt w]
proc put_register {inst x y step {must 1}} {
    global site_width slot_width taken placed_count report
    set row [row_at $x $y]
    if {$row eq ""} { fail "no row at [format "%.3f %.3f" $x $y] for [$inst getName]" }
    lassign $row row_y row_left row_right orient
    set key [format %.3f $row_y]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set start [expr {$step > 0 ? $x : $x - $slot_width}]
    for {set attempt 0} {$attempt < 400} {incr attempt} {
        set left [expr {$row_left + max(0, round(($start - $row_left) / $site_width)) * $site_width}]
        set right [expr {$left + $slot_width}]
        set clear [expr {$left >= $row_left && $right <= $row_right}]
        if {$clear && [dict exists $taken $key]} {
            foreach span [dict get $taken $key] {
                if {$left < [lindex $span 1] - 1e-6 && [lindex $span 0] < $right - 1e-6} { set clear 0; break }
            }
        }
        if {$clear} {
            dict lappend taken $key [list $left $right]
            set cell_left [expr {$left + round(($slot_width - $width) / 2 / $site_width) * $site_width}]
            $inst setOrient $orient
            $inst setLocation [ord::microns_to_dbu $cell_left] [ord::microns_to_dbu $row_y]
            $inst setPlacementStatus FIRM
            puts $report [format "%s %.3f %.3f" [$inst getName] $cell_left $row_y]
            incr placed_count
            return 1
        }
        set start [expr {$start + $step * $site_width}]
    }
    if {!$must} { return 0 }
    fail "no free site near [format "%.3f %.3f" $x $y] for [$inst getName]"
}

# Place a bit-ordered slice: bit k of n at the row of pin k of the pins given, or spread over them
proc put_slice {insts pins column step} {
    set count [llength $insts]
    set pin_count [llength $pins]
    for {set k 0} {$k < $count} {incr k} {
        set pin [lindex $pins [expr {int(($k + 0.5) * $pin_count / $count)}]]
        put_register [lindex $insts $k] $column [pin_y $pin] $step
    }
}

# Pins of a macro: data pins in bit order, with the x of the pin edge and the direction into the channel
proc macro_pins {inst bus} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]$" [[$iterm getMTerm] getName] -> bit]} { lappend found [list $bit $iterm] }
    }
    if {![llength $found]} { fail "[$inst getName] has no pins $bus" }
    return [lmap pin [lsort -integer -index 0 $found] { lindex $pin 1 }]
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    return [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
}

# Channel edge beside the pins and the direction away from the macro
set halo 2.0
proc channel_start {inst} {
    global halo
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        return [list [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] 1]
    }
    return [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] -1]
}

proc find_macro {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
    }
    fail "no macro matches $pattern"
}

# Lanes: capture and operand registers at the read pins, staging, products and accumulator spread over them,
# write packer at the write pins. Columns are offsets from the channel edge in um.
for {set lane 0} {$lane < 4} {incr lane} {
    set macro [find_macro u_lane${lane}.*]
    lassign [channel_start $macro] edge step
    set read_pins [macro_pins $macro rd_out]
    set write_pins [macro_pins $macro wd_in]
    set column [expr {$edge}]
    foreach {stems offset} [list \
        [list u_lane${lane}.cap_word cap_word${lane}] 0.0 \
        [list u_lane${lane}.operand_a] 3.0 \
        [list u_lane${lane}.operand_b] 6.0 \
        [list u_lane${lane}.s0_a] 15.0 \
        [list u_lane${lane}.s0_b] 16.5 \
        [list u_lane${lane}.product] 21.0 \
        [list u_lane${lane}.accumulator] 27.0] {
        put_slice [register $stems] $read_pins [expr {$edge + $step * $offset}] $step
    }
    put_slice [register [list u_lane${lane}.pack_word]] $write_pins $edge $step
}

# Encoder pair: each capture register at its own macro, the broadcast register between them,
# the write data register at the write pins of both
set key_macro [find_macro u_enc_k.*]
set value_macro [find_macro u_enc_v.*]
lassign [channel_start $key_macro] key_edge key_step
lassign [channel_start $value_macro] value_edge value_step
set middle [expr {($key_edge + $value_edge) / 2}]
put_slice [register {u_enc.key_capture_q}] [macro_pins $key_macro rd_out] $key_edge $key_step
put_slice [register {u_enc.value_capture_q}] [macro_pins $value_macro rd_out] $value_edge $value_step
put_slice [register {u_enc.enc_bcast enc_bcast}] [macro_pins $key_macro rd_out] [expr {$middle - 1.5}] 1
put_slice [register {u_enc.write_data_q u_enc.key_wdata key_wdata}] [macro_pins $key_macro wd_in] [expr {$middle - 1.5}] 1

# Weight buffer pair: capture and weight broadcast registers at the read pins, AXI data register at the write pins
set half0_macro [find_macro u_wbuf0.*]
set half1_macro [find_macro u_wbuf1.*]
lassign [channel_start $half0_macro] half0_edge half0_step
lassign [channel_start $half1_macro] half1_edge half1_step
set middle [expr {($half0_edge + $half1_edge) / 2}]
put_slice [register {u_wbuf_ctrl.capture_q}] [macro_pins $half0_macro rd_out] [expr {$middle - 3.0}] 1
put_slice [register {u_wbuf_ctrl.wbuf_data wbuf_data u_seq.u_walign.wbuf_data}] [macro_pins $half1_macro rd_out] [expr {$middle + 0.5}] 1
put_slice [register {u_axi.data_q u_axi.emb_data emb_data}] [macro_pins $half0_macro wd_in] [expr {$middle - 0.7}] 1

# AXI outputs: each register in the lowest free row under its port
foreach {port stems} {axi_arvalid {u_axi.axi_arvalid u_axi.arvalid_q axi_arvalid} axi_rready {u_axi.axi_rready u_axi.rready_q axi_rready}
                      axi_araddr {u_axi.axi_araddr u_axi.araddr_q axi_araddr} axi_arlen {u_axi.axi_arlen u_axi.arlen_q axi_arlen}} {
    set insts [register $stems]
    foreach inst $insts {
        set bit [lindex [regexp -inline {\[\d+\]} [string map {\\ {}} [$inst getName]]] 0]
        # ARLEN is 7 or 15: its one register is bit 3 (u_axi.arlen_q_reg, a one-bit vector named without its index)
        if {$bit eq "" && $port eq "axi_arlen"} { set bit {[3]} }
        set bterm [$block findBTerm $port$bit]
        if {$bterm eq "NULL"} { fail "no port $port$bit for [$inst getName]" }
        set box [$bterm getBBox]
        set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
        set done 0
        for {set level 0} {$level < 12 && !$done} {incr level} {
            set y [expr {$bottom_row_y + ($level + 0.5) * $row_height}]
            lassign [row_near $x $y] row_y row_left row_right
            set done [put_register $inst [expr {min(max($x - 0.7, $row_left), $row_right - $slot_width)}] $y 1 0]
        }
        if {!$done} { fail "no free site under port $port$bit" }
    }
}

close $report
puts "Scripted registers placed: $placed_count"
write_db $build_dir/registers.odb
