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
slack_line "Swap after"
puts "Swap: $swaps cells to SLVT, $hold_swaps back to LVT; [slew_violations SS] pins over the slew limit at SS,\
 [slew_violations FF] at FF"
foreach corner {SS FF} {
    report_check_types -max_slew -violators -corner $corner > $output_dir/reports/swap_slew_$corner.txt
}
report_checks -path_delay min -corner FF -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/swap_hold_paths.txt
report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/swap_setup_paths.txt

# A swap keeps every cell's place and pins, so the routing stands; write before any extraction
write_db $swap_output
