# Threshold swaps on the routed, touched-up database
# Every stage after the routing moves setup by a few picoseconds: the ECO routes every signal net again, and the
# touch-up (flow/touchup.tcl) routes the nets of its buffers and their neighbours. This stage mends what they left at
# SS by LVT-to-SLVT swaps on the failing paths, which need no routing, on the parasitics extracted from the touch-up's
# routing (flow/eco.tcl, ECO_STEP=extract, in a session of its own).
source flow/settings.tcl
source flow/eco_procs.tcl
set_thread_count $thread_count

set swap_input $build_dir/touchup.odb
set swap_output $build_dir/swap.odb
if {[info exists ::env(SWAP_INPUT)]} { set swap_input $::env(SWAP_INPUT) }
if {[info exists ::env(SWAP_OUTPUT)]} { set swap_output $::env(SWAP_OUTPUT) }
set output_dir [file dirname $swap_output]
set spef_file [file rootname $swap_output]_input.spef
if {![file exists $spef_file]} { fail "no parasitics $spef_file" }

read_db $swap_input
suppress_message STA 1212
set block [ord::get_db_block]
read_slow_and_fast
read_built_tree_sdc
set_parasitic_estimates
foreach corner {SS FF} { read_spef -corner $corner $spef_file }

slack_line "Swap before"
# Each cell of a failing path at SS goes from LVT to SLVT, but for cells on paths that hold only just at FF;
# sequential cells and the clock network keep theirs
set swaps [swap_rounds "Swap"]
# Then SLVT cells on paths that miss hold at FF go back to LVT where their setup slack allows
set hold_swaps [hold_swap_rounds "Swap"]

# Drivers of pins still over the slew limit go to SLVT, the same footprint and a stronger drive, where their paths
# hold by the guard at every corner; registers and the clock network keep their flavour. Every pin and slack is read
# before the first swap (flow/eco_procs.tcl, data_path_cells).
proc slew_swaps {} {
    global swap_hold_guard_ps
    set chosen {}
    foreach corner {SS FF} {
        sta::with_output_to_variable output [list report_check_types -max_slew -violators -corner $corner]
        foreach line [split $output \n] {
            if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
            # A port's net has no driver to swap here (the report names a port by its own name)
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set net [get_nets -of_objects $pin]
            if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set cell [get_cells -of_objects $driver]
            set lib_cell [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $lib_cell] || [dict exists $chosen [get_full_name $cell]]} continue
            set twin [fast_twin $lib_cell]
            if {$twin eq "" || [hold_slack_of $cell] < $swap_hold_guard_ps} continue
            dict set chosen [get_full_name $cell] [list $cell $twin]
        }
    }
    dict for {name entry} $chosen {
        puts "Swap: $name to [lindex $entry 1] for the slew limit"
        replace_cell {*}$entry
    }
    return [dict size $chosen]
}
set slew_swaps [slew_swaps]
slack_line "Swap after"
puts "Swap: $swaps cells to SLVT, $hold_swaps back to LVT, $slew_swaps to SLVT for the slew limit;\
 [slew_violations SS] pins over the slew limit at SS, [slew_violations FF] at FF"
foreach corner {SS FF} {
    report_check_types -max_slew -violators -corner $corner > $output_dir/reports/swap_slew_$corner.txt
}
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/swap_hold_paths.txt
report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/swap_setup_paths.txt

# A swap keeps every cell's place and pins, so the routing stands; write before any extraction
write_db $swap_output
