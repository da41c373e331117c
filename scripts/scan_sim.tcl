# Scan shift simulation of a netlist in Icarus, through every chain
# Usage: tclsh scripts/scan_sim.tcl NETLIST CHAIN_ORDER WORK_DIR
# CHAIN_ORDER is the file that flow/scan.tcl writes: one line a flop, chain index then instance.
if {$argc != 3} {
    puts "usage: tclsh scripts/scan_sim.tcl NETLIST CHAIN_ORDER WORK_DIR"
    exit 1
}
lassign $argv netlist order_file work_dir
set bench scripts/scan_shift_tb.sv
set memories [glob -nocomplain tb/models/fakeram*.sv]
foreach file [concat [list $netlist $order_file $bench] $memories] {
    if {![file exists $file]} {
        puts "SCAN FAIL: no file $file"
        exit 1
    }
}

# Count each chain's flops
set lengths {}
set channel [open $order_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 0]] || [lindex $line 0] < 0 || [lindex $line 0] > 15} {
        puts "SCAN FAIL: $order_file line $line_number cannot be read: $line"
        exit 1
    }
    dict incr lengths [lindex $line 0]
}
close $channel
set plusargs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts "SCAN FAIL: chain $chain is missing from $order_file"
        exit 1
    }
    lappend plusargs "+chain_length_$chain=[dict get $lengths $chain]"
}
file mkdir $work_dir

# Build the cell models and compile
puts "Scan shift simulation of $netlist"
if {[catch {exec tclsh scripts/cell_models.tcl $work_dir/cells.v} message]} {
    puts "SCAN FAIL: cell models: $message"
    exit 1
}
if {[catch {exec iverilog -g2012 -o $work_dir/scan.vvp -s scan_shift_tb $bench $netlist $work_dir/cells.v {*}$memories >& $work_dir/compile.log} message]} {
    puts "SCAN FAIL: compile failed, see $work_dir/compile.log"
    exit 1
}

# Run, with a time limit
set status [catch {exec timeout 3600 vvp -n $work_dir/scan.vvp {*}$plusargs > $work_dir/scan.log 2>@1} message]
set channel [open $work_dir/scan.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
    if {[string match "Scan shift:*" $line] || [string match "SCAN *" $line]} { puts $line }
}
if {$status != 0 && ![regexp -line {^SCAN (PASS|FAIL)} $log]} {
    puts "SCAN FAIL: simulation stopped: $message"
    exit 1
}
if {[regexp -line {^SCAN FAIL} $log] || ![regexp -line {^SCAN PASS} $log]} {
    if {![regexp -line {^SCAN FAIL} $log]} { puts "SCAN FAIL: no verdict in $work_dir/scan.log" }
    exit 1
}
exit 0
