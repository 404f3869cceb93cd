set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# every port once, at the place that the pin order gives
set handle [open $::env(PIN_ORDER)]
set placed_pins {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge position name
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin order names $name, which is no port"
    }
    if {$name in $placed_pins} {
        error "pin order names $name twice"
    }
    switch $edge {
        south {
            if {$position < 0 || $position > $die_width} { error "$name lies off the south edge" }
            place_pin -pin_name $name -layer $pin_layer_south -location [list $position 0.5] -pin_size {0.3 1.0} -force_to_die_boundary
        }
        west {
            if {$position < 0 || $position > $die_height} { error "$name lies off the west edge" }
            place_pin -pin_name $name -layer $pin_layer_west -location [list 0.5 $position] -pin_size {1.0 0.3} -force_to_die_boundary
        }
        default { error "pin order has edge $edge for $name" }
    }
    lappend placed_pins $name
}
close $handle

foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed_pins} {
        error "pin order lacks [$port getName]"
    }
}
