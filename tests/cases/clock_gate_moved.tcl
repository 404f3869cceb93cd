# the first clock gate moved 300 um east of its registers, which the gate check must find
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 300 * $dbu}] $y
    puts "moved [$inst getName] 300 um east"
    break
}
