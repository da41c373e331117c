# Synthesis of sousse_ard
yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir $build_dir/lib

# Unpack the slow-corner Liberty for ABC
set map_libs {}
foreach lib [kit_libs $vt_base SS] {
    set plain $build_dir/lib/[string map {.gz {}} [file tail $lib]]
    exec gzip -dcf $lib > $plain
    lappend map_libs $plain
}
set seq_lib [lindex $map_libs end]

# Read the cells and macros as black boxes
foreach lib $map_libs { read_liberty -lib $lib }
foreach lib $macro_libs { read_liberty -lib $lib }

# Read the RTL
set rtl_files $::env(RTL_FILES)
read_slang --top $design_top --keep-hierarchy --compat vcs -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design_top

# Keep each unit a module of its own until mapping is done
# Flat synthesis merged equal control registers of the four lanes, so one lane's flop drove all four across the die.
# ABC on the flat design also relaxed every path it did not see as critical, which left ripple adders of 1.2 ns in
# the softmax and top-k units; mapped one unit at a time, the same logic met the clock.
set unit_modules {ard_lane* ard_seq* ard_walign* ard_requant* ard_softmax* ard_topk* ard_copy* ard_axi_rd* ard_wbuf* ard_enc* ard_regs* ard_apb_bridge*}
setattr -mod -set keep_hierarchy 1 {*}$unit_modules

# Keep the per-lane copies of broadcast registers apart
# Equal flops are merged by opt, which would put one flop in front of all four lanes again.
# The wire sets are joined (%u) before the step to their drivers: without the joins only the last set's flops were
# kept, and the g_lane and wb_lane copies were merged into lane 0's (builds up to run 16). The copy select's four
# copies, one for each quarter of the crossbar, are kept the same way.
yosys proc
select -set lane_copies w:*g_lane_* w:*wb_lane_* %u w:*weight_data* %u w:*copy_parent* %u %ci1 t:*dff* %i
select -count @lane_copies
setattr -set keep 1 @lane_copies

# Map generic logic without ABC's fine pass, with Kogge-Stone carry logic
# The kit's full-adder map and ABC's first pass gave slow multipliers and adders at this clock.
synth -top $design_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name each flop after the register bit that it drives
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flip-flops to scannable flavours only
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for the core clock period at the slow corner
setundef -zero
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D 943

# Flatten the units into the top and clean up
setattr -mod -unset keep_hierarchy {*}$unit_modules
flatten
hierarchy -top $design_top
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell A Y

# Check and report
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
