# Hand-off views of sousse_ard
source flow/settings.tcl
set_thread_count $thread_count

set final_input $build_dir/swap.odb
set final_dir $build_dir
if {[info exists ::env(FINAL_INPUT)]} { set final_input $::env(FINAL_INPUT) }
if {[info exists ::env(FINAL_DIR)]} { set final_dir $::env(FINAL_DIR) }
file mkdir $final_dir/reports

# FINAL_CORNER names a Liberty view to write; without it the session writes every other view.
# Each Liberty view has a session of its own: with two corners loaded, the fast view got the slow clock-to-output.
set final_corner ""
if {[info exists ::env(FINAL_CORNER)]} { set final_corner $::env(FINAL_CORNER) }
if {$final_corner ni {"" SS FF}} { fail "FINAL_CORNER must be SS or FF, not $final_corner" }

read_db $final_input
set block [ord::get_db_block]

if {$final_corner eq ""} {
    # Write the routed database and DEF before extraction, which drops the router's patches
    write_db $final_dir/final.odb
    write_def $final_dir/final.def

    # Netlist without physical-only cells
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $final_dir/final.v

    # Abstract
    write_abstract_lef -bloat_occupied_layers $final_dir/$design_top.lef

    # Parasitics from the kit's extraction rules
    read_timing_libs TT
    set ::clock_tree_built 1
    read_mode_sdc func
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $final_dir/final.spef

    # Functional constraints as read back; the shift mode stays in the committed SDC
    write_sdc -no_timestamp $final_dir/final_func.sdc

    # Stream out through KLayout with the platform's layer map
    # The run-time technology file names every LEF by its full path, so the DEF's folder does not matter.
    set template [open $platform_dir/KLayout/asap7.lyt]
    set technology [read $template]
    close $template
    set lef_entries ""
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
    }
    regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
    set channel [open $final_dir/klayout.lyt w]
    puts -nonewline $channel $technology
    close $channel
    set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
    # The SRAMs ship no layout, so their cells stay empty in the stream.
    set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
    if {[catch {exec klayout -zz \
            -rd design_name=$design_top \
            -rd in_def=$final_dir/final.def \
            -rd in_files=[join $cell_gds " "] \
            -rd seal_file= \
            -rd layer_map= \
            -rd out_file=$final_dir/final.gds \
            -rd tech_file=$final_dir/klayout.lyt \
            -rm $::env(FLOW_HOME)/util/def2stream.py >& $final_dir/reports/gds.log} message]} {
        fail "stream-out failed: $message (see $final_dir/reports/gds.log)"
    }
    puts "Views written to $final_dir"
    exit
}

# Liberty view at one corner, from extracted parasitics and an SDC without driving cells
# A driving cell on the clock port would count into every arc of the model.
foreach lib [concat [kit_libs $vt_base $final_corner] [kit_libs $vt_fast $final_corner] $macro_libs] {
    read_liberty $lib
}
set source [open constraints/sousse_ard.sdc]
set lines {}
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { lappend lines $line }
}
close $source
set model_sdc $final_dir/model_$final_corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/final.spef
# Leave the source latency out of the model: the integrator's tree supplies it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_[string tolower $final_corner] $final_dir/${design_top}_[string tolower $final_corner].lib
puts "Liberty view at $final_corner written"
