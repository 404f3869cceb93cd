# port registers at their pins
# The first register of every ingress, DRAM and NAND input bit and the last register of every such
# output bit are placed in the lowest rows, above their pins, before global placement, and are kept
# there (FIRM), so that the long wires fall on the register-to-macro paths that the pipeline splits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc passes_through {master} {
    regexp {^sg13g2_(buf|inv|dlygate)} $master
}
proc is_register {master} {
    regexp {^sg13g2_s?dfr} $master
}

# registers by query, through buffers and inverters only
proc port_registers {port} {
    set found {}
    if {[$port getIoType] eq "INPUT"} {
        set nets [list [$port getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[passes_through $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[is_register $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            }
        }
        return $found
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master]} {
            return [list $inst]
        }
        if {![passes_through $master]} break
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return {}
}

set targets {}
set unregistered {}
foreach port [$block getBTerms] {
    if {![regexp $port_register_pattern [$port getName]] || [$port getNet] eq "NULL"} continue
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set registers [port_registers $port]
    if {![llength $registers]} {
        lappend unregistered [$port getName]
    }
    foreach inst $registers {
        if {![dict exists $targets [$inst getName]]} {
            dict set targets [$inst getName] [list $pin_x [$port getName]]
        }
    }
}
puts "port registers: [dict size $targets], ports without one: [lsort $unregistered]"
foreach name $unregistered {
    if {![regexp $port_unregistered_pattern $name]} {
        error "$name reaches no register through buffers"
    }
}

# the lowest rows, filled west to east; each register takes the row that brings it nearest its pin
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [[$row getBBox] yMin]
}]]
set rows [lrange $rows 0 [expr {$port_register_rows - 1}]]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set row_x0 [[[lindex $rows 0 0] getBBox] xMin]
set row_x1 [[[lindex $rows 0 0] getBBox] xMax]
set row_free [lrepeat [llength $rows] $row_x0]
set order [lsort -integer -index 1 [lmap {name target} $targets { list $name [lindex $target 0] }]]
set reach [expr {$port_register_reach * $dbu}]
set worst 0
foreach entry $order {
    lassign $entry name pin_x
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set wanted [expr {$pin_x - $width / 2}]
        set x [expr {max([lindex $row_free $index], $row_x0 + (($wanted - $row_x0 + $site_width / 2) / $site_width) * $site_width)}]
        if {$x + $width > $row_x1} continue
        set y [lindex $rows $index 1]
        set distance [expr {abs($x + $width / 2 - $pin_x) + $y + $height / 2}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $index $x $y]
        }
    }
    if {$best eq ""} {
        error "no room in the lowest $port_register_rows rows for $name"
    }
    lassign $best distance index x y
    $inst setOrient [[lindex $rows $index 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset row_free $index [expr {$x + $width}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "port registers placed, worst %.1f um from the pin" [expr {double($worst) / $dbu}]]
if {$worst > $reach} {
    error [format "a port register lies %.1f um from its pin, over %g um" [expr {double($worst) / $dbu}] $port_register_reach]
}
