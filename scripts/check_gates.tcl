source scripts/read_design.tcl

if {[info exists ::env(GATES_EDIT)] && $::env(GATES_EDIT) ne ""} {
    source $::env(GATES_EDIT)
}

# registers behind a gate, through the buffers and inverters of its subtree
proc gated_registers {gate} {
    set found {}
    set buffers 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } elseif {[regexp {^sg13g2_s?dfr} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_dllrq} $master] && [[$iterm getMTerm] getName] eq "GATE_N"} {
                # a scan lock-up latch takes the clock of the flop before it
                lappend found $inst
            } else {
                error "clock of gate [$gate getName] reaches [$inst getName] ($master)"
            }
        }
    }
    return [list $found $buffers]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set gates 0
set worst 0
set failures {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [gated_registers $gate] registers buffers
    if {![llength $registers]} {
        lappend failures "[$gate getName] clocks no register"
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [centre $register] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $registers]}]
    set middle_y [expr {$sum_y / [llength $registers]}]
    set spread 0
    foreach register $registers {
        lassign [centre $register] x y
        set spread [expr {max($spread, abs($x - $middle_x) + abs($y - $middle_y))}]
    }
    lassign [centre $gate] x y
    set distance [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / $dbu}]
    puts [format "gate %s: %d registers, %d subtree buffers, %.1f um from their centre, spread %.1f um" \
        [$gate getName] [llength $registers] $buffers $distance [expr {$spread / $dbu}]]
    if {$distance > $limit(gate_distance)} {
        lappend failures [format "%s lies %.1f um from the centre of its %d registers, over %g um" \
            [$gate getName] $distance [llength $registers] $limit(gate_distance)]
    }
    set worst [expr {max($worst, $distance)}]
    incr gates
}
puts [format "FIGURE clock_gates %d" $gates]
puts [format "FIGURE gate_distance_worst_um %.1f" $worst]
if {!$gates} {
    lappend failures "no clock gate in the design"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL check_gates: $failure"
    }
    exit 1
}
puts "PASS check_gates: every gate within $limit(gate_distance) um of its registers' centre"
