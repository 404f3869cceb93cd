# one DRAM read data register moved 300 um north of its pin, which the floorplan check must find
proc first_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "[$net getName] has no load"
}
set register [first_load [[$block findBTerm {dram_rd_data[0]}] getNet]]
set steps 0
while {![regexp {^sg13g2_s?dfr} [[$register getMaster] getName]]} {
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set register [first_load $output]
    if {[incr steps] > 5} { error "no register behind dram_rd_data\[0\]" }
}
$register setPlacementStatus PLACED
lassign [$register getLocation] x y
$register setLocation $x [expr {$y + 300 * [$block getDbUnitsPerMicron]}]
puts "moved [$register getName] 300 um north"
