# clock gates among their registers
# Each gate moves to the centre of the registers that its output clocks, so that the subtree below
# it stays short and its enable, not its clock, takes the long wire.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "clock gate [$inst getName] drives nothing"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "clock gate [$inst getName] clocks no register"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    incr moved
}
puts "clock gates moved to their registers: $moved"
detailed_placement
check_placement -verbose

# the tree builder and the repairs otherwise move gates towards the root, away from their registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        $inst setPlacementStatus $clock_gate_status
    }
}
