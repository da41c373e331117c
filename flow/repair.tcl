# Electrical and timing repair after global placement
source flow/settings.tcl
set_thread_count $thread_count

read_db $build_dir/global_place.odb
read_timing_libs SS
read_mode_sdc func
check_constraints func
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Free the test controls for electrical repair
# Under case analysis, buffer_ports and repair_design pass over scan_en and test_mode, which left 2.7 ns of slew on
# the clock gates' SE pins. They switch in scan, so they are repaired like any other net.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# Buffer every switching port, so the SDC's driver and load meet a kit buffer
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, capacitance and fanout in LVT only
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $fast_cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Repair setup at the slow corner in the functional mode, swapping to SLVT where it helps
set_case_analysis 0 $test_controls
unset_dont_use $fast_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 6 -repair_tns 50
detailed_placement
check_placement -verbose

# Count cells by threshold voltage and hold SLVT to its share
set counts [dict create L 0 SL 0 other 0]
set area [dict create L 0.0 SL 0.0 other 0.0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour]} { set flavour other }
    dict incr counts $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set fast_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "Cells by threshold: LVT %d (%.1f um2), SLVT %d (%.1f um2), other %d, total %d" \
    [dict get $counts L] [dict get $area L] [dict get $counts SL] [dict get $area SL] [dict get $counts other] $total]
puts [format "SLVT share %.1f%% of cells (limit %d%%)" $fast_pct $vt_fast_cap_pct]
if {$fast_pct > $vt_fast_cap_pct} { fail "SLVT share is above $vt_fast_cap_pct%" }

write_db $build_dir/placed.odb
