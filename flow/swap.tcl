# Threshold swaps on the routed ECO database
# The ECO's hold and electrical repair routes every signal net again, which moves setup by a few picoseconds. This
# stage mends what that left at SS by LVT-to-SLVT swaps on the failing paths, which need no routing, on the
# parasitics extracted from the ECO's routing (flow/eco.tcl, ECO_STEP=extract, in a session of its own).
# The swap procedures are flow/eco.tcl's own.
source flow/settings.tcl
set_thread_count $thread_count

set swap_input $build_dir/eco.odb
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

proc slack_line {label} {
    set line "Swap $label:"
    foreach corner {SS FF} {
        append line [format " setup %s %.1f ps (TNS %.1f), hold %s %.1f ps (TNS %.1f);" \
            $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            $corner [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $line
}
slack_line before

# Each cell of a failing path at SS goes from LVT to SLVT; sequential cells and the clock network keep theirs
proc fast_twin {master_name} {
    global vt_base vt_fast
    if {![regsub "_ASAP7_75t_${vt_base}\$" $master_name "_ASAP7_75t_${vt_fast}" twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}
proc swap_failing_paths {} {
    set swapped 0
    set paths [find_timing_paths -path_delay max -corner SS -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1]
    set seen {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set lib_cell [get_property $cell ref_name]
            if {[string match ICG* $lib_cell] || [string match *DFF* $lib_cell] || [string match SDF* $lib_cell]} continue
            if {[string match DHL* $lib_cell] || [string match DLL* $lib_cell] || [string match fakeram* $lib_cell]} continue
            set twin [fast_twin $lib_cell]
            if {$twin eq ""} continue
            replace_cell $cell $twin
            incr swapped
        }
    }
    return [list [llength $paths] $swapped]
}
set swaps 0
for {set round 1} {$round <= 4} {incr round} {
    lassign [swap_failing_paths] failing swapped
    incr swaps $swapped
    puts [format "Swap round %d: %d failing endpoints at SS, %d cells to SLVT, setup WNS now %.1f ps" \
        $round $failing $swapped [sta::worst_slack -max -corner SS]]
    if {$failing == 0 || $swapped == 0} break
}
slack_line after
puts "Swap: $swaps cells to SLVT"
report_checks -path_delay max -corner SS -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    > $output_dir/reports/swap_setup_paths.txt

# A swap keeps every cell's place and pins, so the routing stands; write before any extraction
write_db $swap_output
