# Flow settings shared by every stage

set design_top sousse_ard
set build_dir build/flow
set report_dir $build_dir/reports
set thread_count 6

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Threshold voltages: LVT is the base flavour, SLVT is allowed up to 32% of the cells
set vt_base L
set vt_fast SL
set vt_fast_cap_pct 32
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
# Routing copies of the cell LEFs, written by flow/clock_pin_lef.py: every OpenROAD session reads these, and the GDS
# stream reads the kit's
set route_cell_lefs [list $build_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $build_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Return the Liberty files of one flavour at one corner (SS, TT or FF)
proc kit_libs {flavour corner} {
    global lib_dir
    set tag [dict get {L LVT SL SLVT R RVT} $flavour]
    # SIMPLE leads: ABC drops a first library of fewer than three cell classes, which lost every inverter.
    return [list \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib]
}

# Macros: the SRAMs have only a typical view, used at every corner
set macro_names {fakeram7_256x256 fakeram_256x128}
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib]
set macro_lefs [list $lef_dir/fakeram7_256x256.lef $lef_dir/fakeram_256x128.lef]

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, so scan replacement could not reach them.
# The fractional-drive cells are the platform's choice for routability.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Standard cells and macros
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set signal_top_layer M7

# Target utilization of the first floorplan
set target_utilization 0.53
set macro_area_um2 19567.0

# Outline fixed at RTL freeze (doc/specification.rst, Outline): the frozen synthesis has 94,361 standard cells of
# 12,494.0 um2; with the macros' 19,567.0 um2 that is 32,061.0 um2, which at 53% needs 60,492.5 um2 of core. At a
# height of 1.12 times the width, the width rounds to the 0.054 um grid (232.416 um) and the height to a multiple of
# 2.16 um (261.360 um), a core of 60,744.2 um2 and an aspect of 1.125. The die adds a 2.16 um margin on every side.
set frozen_core_width 232.416
set frozen_core_height 261.360

# Read the kit, the macros and the checkpoint into an OpenROAD session
proc read_physical {} {
    global tech_lef route_cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef $route_cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
}

proc read_timing_libs {corners} {
    global vt_base vt_fast macro_libs
    # Silence the kit's known warning on output timing groups
    suppress_message STA 1212
    foreach corner $corners {
        foreach lib [concat [kit_libs $vt_base $corner] [kit_libs $vt_fast $corner]] { read_liberty $lib }
    }
    foreach lib $macro_libs { read_liberty $lib }
}

# Load the SDC of one mode, SDC_MODE picking its section
# Any warning while reading is fatal, because a name that matches nothing would drop or widen a constraint.
proc read_mode_sdc {mode {sdc constraints/sousse_ard.sdc}} {
    set ::env(SDC_MODE) $mode
    # The command goes in as a list: the body is evaluated outside this procedure.
    sta::with_output_to_variable output [list read_sdc $sdc]
    puts -nonewline $output
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]|Error} $output]} {
        fail "$sdc in mode $mode reads with warnings"
    }
    if {[llength [all_clocks]] != 2} { fail "$sdc in mode $mode defines [llength [all_clocks]] clocks, not 2" }
}

# Fail on unconstrained endpoints and on clock or constraint faults that check_setup finds
proc check_constraints {mode} {
    sta::with_output_to_variable output { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
    puts -nonewline $output
    if {[string trim $output] ne ""} { fail "check_setup finds faults in mode $mode" }
    sta::with_output_to_variable output { report_checks -unconstrained -format end -path_delay max }
    if {[regexp -line {^\s*(\S+)\s+\(?unconstrained} $output]} {
        puts -nonewline $output
        fail "unconstrained paths in mode $mode"
    }
}

# Define the slow and fast corners and read every view at each, for the back-end stages that repair both
proc read_slow_and_fast {} {
    global vt_base vt_fast macro_libs
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [kit_libs $vt_base $corner] [kit_libs $vt_fast $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints with the tree built, for the stages after it
proc read_built_tree_sdc {} {
    set ::clock_tree_built 1
    read_mode_sdc func
    set_propagated_clock [all_clocks]
}

# Time the reset pins' removal, for hold repair in the functional session
# The functional SDC skips hold from rst_n and apb_presetn, which are asynchronous there; the shift mode times them
# from the tester's edge with no minimum delay, and run 09 missed removal there at the first synchronizer stage
# (-8.7 ps at TT). Giving the functional session the shift mode's minimum delays lets hold repair mend those paths.
proc time_reset_removal {} {
    unset_path_exceptions -hold -from [get_ports {rst_n apb_presetn}]
    set_input_delay {*}$::core_arrival -min 0 [get_ports rst_n]
    set_input_delay {*}$::apb_arrival -min 0 [get_ports apb_presetn]
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
proc set_parasitic_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # Per-layer values fitted to the project's own extraction of run 09's routing (33,805 nets with 5 um of wire or
    # more, least squares against each net's extracted total): the platform's values read the capacitance 9% low
    # overall and 41% low on M7, and M2's resistance 56% high. Vias keep the platform's resistance.
    set_layer_rc -layer M2 -resistance 2.97e-02 -capacitance 1.99e-01
    set_layer_rc -layer M3 -resistance 3.13e-02 -capacitance 1.62e-01
    set_layer_rc -layer M4 -resistance 1.80e-02 -capacitance 1.88e-01
    set_layer_rc -layer M5 -resistance 1.90e-02 -capacitance 1.90e-01
    set_layer_rc -layer M6 -resistance 1.19e-02 -capacitance 1.84e-01
    set_layer_rc -layer M7 -resistance 1.25e-02 -capacitance 2.08e-01
    # The same fit per um of routed length, vias included, for the placement estimate
    set_wire_rc -signal -resistance 3.43e-02 -capacitance 1.87e-01
    set_wire_rc -clock -resistance 5.21e-02 -capacitance 1.75e-01
    set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
    set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01
}

# Stop when a command reports errors in its result
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}
