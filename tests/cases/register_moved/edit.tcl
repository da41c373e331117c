# Move the first scripted register two rows up, for the placement report to reject
set block [ord::get_db_block]
set channel [open $::env(PLACEMENT_SITES)]
gets $channel line
close $channel
set inst [$block findInst [lindex $line 0]]
if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 0]]] }
if {$inst eq "NULL"} { error "no register [lindex $line 0]" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + [ord::microns_to_dbu 0.54]}]
puts "Moved [$inst getName] up by 0.54 um"
