# Four-state reset simulation of a netlist in Icarus
# Usage: tclsh scripts/reset_sim.tcl NETLIST WORK_DIR
if {$argc != 2} {
    puts "usage: tclsh scripts/reset_sim.tcl NETLIST WORK_DIR"
    exit 1
}
lassign $argv netlist work_dir
set bench scripts/reset_check_tb.sv
set memories [glob -nocomplain tb/models/fakeram*.sv]
foreach file [concat [list $netlist $bench] $memories] {
    if {![file exists $file]} {
        puts "RESET FAIL: no file $file"
        exit 1
    }
}
if {[llength $memories] != 2} {
    puts "RESET FAIL: expected the two SRAM models in tb/models, found [llength $memories]"
    exit 1
}
file mkdir $work_dir

# Build the cell models and compile
puts "Reset simulation of $netlist"
if {[catch {exec tclsh scripts/cell_models.tcl $work_dir/cells.v} message]} {
    puts "RESET FAIL: cell models: $message"
    exit 1
}
if {[catch {exec iverilog -g2012 -o $work_dir/reset.vvp -s reset_check_tb $bench $netlist $work_dir/cells.v {*}$memories >& $work_dir/compile.log} message]} {
    puts "RESET FAIL: compile failed, see $work_dir/compile.log"
    exit 1
}

# Run, with a time limit
set status [catch {exec timeout 3600 vvp -n $work_dir/reset.vvp > $work_dir/reset.log 2>@1} message]
set channel [open $work_dir/reset.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
    if {[string match "Reset check:*" $line] || [string match "RESET *" $line]} { puts $line }
}
if {$status != 0 && ![regexp -line {^RESET (PASS|FAIL)} $log]} {
    puts "RESET FAIL: simulation stopped: $message"
    exit 1
}
if {[regexp -line {^RESET FAIL} $log] || ![regexp -line {^RESET PASS} $log]} {
    if {![regexp -line {^RESET FAIL} $log]} { puts "RESET FAIL: no verdict in $work_dir/reset.log" }
    exit 1
}
exit 0
