# Swap 40% of the logic cells to SLVT, for the share check to reject
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr index
    if {$index % 5 >= 2} continue
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast ne "NULL" && [$inst swapMaster $fast]} { incr swapped }
}
puts "Swapped $swapped cells to SLVT"
