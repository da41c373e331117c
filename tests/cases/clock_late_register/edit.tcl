# Delay one register's clock by a string of buffers, for the clock report to reject
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} { error "no scan flop to delay" }
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
set net [[$register findITerm CLK] getNet]
[$register findITerm CLK] disconnect
for {set index 0} {$index < 16} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "late_clock_buffer_$index"]
    set next [odb::dbNet_create $block "late_clock_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
}
[$register findITerm CLK] connect $net
puts "Clock of [$register getName] delayed by 16 buffers"
