# Bad floorplan for the floorplan check

# Turn the key macro so its pins face away from the broadcast registers
foreach inst [$block getInsts] {
    if {[string match u_enc_k.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        set key_box [$inst getBBox]
    }
}

# Move one scripted capture register into the key macro's halo
set register [$block findInst {u_enc.key_capture_q\[0\]_reg}]
$register setPlacementStatus PLACED
$register setLocation [expr {[$key_box xMax] + 200}] [$key_box yMin]
