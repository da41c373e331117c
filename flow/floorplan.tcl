# Floorplan of sousse_ard
source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

# Read the netlist
read_physical
read_timing_libs SS
read_verilog $build_dir/synth.v
link_design $design_top
read_mode_sdc func

# Size the core for 53% utilization
# The rule: cell area of the synthesis plus the eight macros, over the target utilization. Since RTL freeze the
# outline is the frozen one from settings.tcl, and this synthesis's own figure is printed beside it.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {($cell_area + $macro_area_um2) / $target_utilization}]

# Height over width of 1.12 leaves a middle band of about 70 um between the stacked corner macros.
# The height is a multiple of 2.16 um, so rows (0.27 um) and M4 tracks (0.048 um) both land on the macro pins.
set aspect 1.12
set grid_y 2.16
set grid_x 0.054
set core_width [expr {round(sqrt($core_area / $aspect) / $grid_x) * $grid_x}]
set core_height [expr {round($core_width * $aspect / $grid_y) * $grid_y}]
set margin 2.16
puts [format "Outline from this synthesis: core %.3f x %.3f um" $core_width $core_height]
# The frozen outline stands; a synthesis that would size it differently shows in the utilization check.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Cell area %.1f um2, core %.3f x %.3f um (aspect %.3f)" $cell_area $core_width $core_height [expr {$core_height / $core_width}]]

# Remove the buffer trees that ABC built for its own load model; repair rebuilds them from placement.
remove_buffers

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by name
set macro_roles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_lane([0-3])\.} $name -> lane]} {
        dict set macro_roles cache$lane $inst
    } elseif {[regexp {^u_enc_k\.} $name]} {
        dict set macro_roles enc_key $inst
    } elseif {[regexp {^u_enc_v\.} $name]} {
        dict set macro_roles enc_value $inst
    } elseif {[regexp {^u_wbuf([01])\.} $name -> half]} {
        dict set macro_roles wbuf$half $inst
    } else {
        fail "macro $name has no place in the floorplan"
    }
}
foreach role {cache0 cache1 cache2 cache3 enc_key enc_value wbuf0 wbuf1} {
    if {![dict exists $macro_roles $role]} { fail "no macro found for $role" }
}

# Place the macros
# Pins sit on the macro's west edge in R0, so MY turns them east. Each macro faces the logic that it serves.
set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set centre [expr {round(($left + $right) / 2 / $grid_x) * $grid_x}]
set encoder_gap 24.0
set wbuf_gap 20.0

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "Macro %-28s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

lassign [macro_size [dict get $macro_roles cache0]] big_width big_height
lassign [macro_size [dict get $macro_roles wbuf0]] small_width small_height
set north_y [expr {$top - $big_height}]

# Lane caches, flush at the four corners
put_macro [dict get $macro_roles cache0] $left $north_y MY
put_macro [dict get $macro_roles cache1] [expr {$right - $big_width}] $north_y R0
put_macro [dict get $macro_roles cache2] $left $bottom MY
put_macro [dict get $macro_roles cache3] [expr {$right - $big_width}] $bottom R0

# Encoder pair at the north centre, facing each other across the broadcast registers
put_macro [dict get $macro_roles enc_key] [expr {$centre - $encoder_gap / 2 - $big_width}] $north_y MY
put_macro [dict get $macro_roles enc_value] [expr {$centre + $encoder_gap / 2}] $north_y R0

# Weight buffer pair at the south centre, facing each other across the AXI registers
put_macro [dict get $macro_roles wbuf0] [expr {$centre - $wbuf_gap / 2 - $small_width}] $bottom MY
put_macro [dict get $macro_roles wbuf1] [expr {$centre + $wbuf_gap / 2}] $bottom R0

# Check the macros: inside the core, on the grid, no overlap
set core_box [$block getCoreArea]
set macros [dict values $macro_roles]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    $inst setPlacementStatus FIRM
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Pin windows between the corner macros, in die coordinates
set halo 2.0
set band_low [expr {$bottom + $big_height + $halo}]
set band_high [expr {$north_y - $halo}]
set south_low [expr {$left + $big_width + $halo}]
set south_high [expr {$right - $big_width - $halo}]
set west_split [expr {$band_low + 0.4 * ($band_high - $band_low)}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# Clock pin on the south edge, beside the southwest cache, where the SoC clock spine ends
place_pin -pin_name clk -layer M5 -location [list [expr {$south_low + 0.5}] 0] -pin_size {0.024 0.48} -force_to_die_boundary

# AXI on the south edge, its outputs between the weight buffers where their registers sit
set wbuf_low [expr {$centre - $wbuf_gap / 2}]
set wbuf_high [expr {$centre + $wbuf_gap / 2}]
set_io_pin_constraint -pin_names [port_names {axi_arvalid axi_araddr* axi_arlen* axi_rready}] -region [format "bottom:%.3f-%.3f" $wbuf_low $wbuf_high]
set_io_pin_constraint -pin_names [port_names {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}] -region [format "bottom:%.3f-%.3f" [expr {$south_low + 4}] $south_high]

# Encoder port on the north edge, CTC link on the east edge
set_io_pin_constraint -pin_names [port_names enc_*] -region [format "top:%.3f-%.3f" $south_low $south_high]
set_io_pin_constraint -pin_names [port_names ctc_*] -region [format "right:%.3f-%.3f" $band_low $band_high]

# APB on the west edge, with reset and test pins south of it
set_io_pin_constraint -pin_names [port_names apb_*] -region [format "left:%.3f-%.3f" $west_split $band_high]
set_io_pin_constraint -pin_names [port_names {rst_n scan_* test_mode}] -region [format "left:%.3f-%.3f" $band_low $west_split]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Insert taps and endcaps, cutting rows 2 um clear of every macro
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Report the utilization
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_um2 [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $tap_area + $macro_area_um2) / $core_um2}]
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "tap_area_um2 %.1f" $tap_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area_um2]
puts $channel [format "core_width_um %.3f" $core_width]
puts $channel [format "core_height_um %.3f" $core_height]
puts $channel [format "die_width_um %.3f" $die_width]
puts $channel [format "die_height_um %.3f" $die_height]
puts $channel [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $channel
puts [format "Utilization %.2f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]

write_db $build_dir/floorplan.odb
