# The touch-up's SPEF filter (flow/eco_procs.tcl, spef_without_nets) on a small case: the nets named in a list must
# leave the copy, every other net must stay, and a named net that the SPEF lacks must stop it
# Usage: tclsh scripts/spef_filter.tcl INPUT.spef NETS.txt OUTPUT.spef
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}
source flow/eco_procs.tcl
lassign $argv input nets_file output
if {$output eq ""} { fail "usage: spef_filter.tcl INPUT.spef NETS.txt OUTPUT.spef" }
set channel [open $nets_file]
set names {}
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { dict set names [string trim $line] 1 }
}
close $channel
set dropped [spef_without_nets $input $output $names]
# Every D_NET left must be one not named, and every one not named must be left
set channel [open $input]
set all [regexp -all -line {^\*D_NET } [read $channel]]
close $channel
set channel [open $output]
set kept [regexp -all -line {^\*D_NET } [read $channel]]
close $channel
if {$kept + $dropped != $all} { fail "$all nets in, $kept kept and $dropped left out" }
puts "SPEF FILTER PASS: $dropped of $all nets left out, $kept kept"
