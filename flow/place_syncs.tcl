# synchronizer stages beside their first stage
# The placer spreads a chain by its fanout, up to 160 um from stage to stage in the first layout of
# release 1.5. Each later stage moves to its first stage and is legalized next to it, so that the
# settling time of every stage is the clock period less the cells' own delays.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    dict set names [$inst getName] $inst
}

set moved 0
dict for {name inst} $names {
    if {![string match *sync.stage1* $name]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
    lassign [$inst getLocation] x y
    foreach later {.stage2 .stage3} {
        set stage_name [string map [list .stage1 $later] $name]
        if {![dict exists $names $stage_name]} continue
        [dict get $names $stage_name] setLocation $x $y
        incr moved
    }
}
puts "synchronizer stages moved to their first stage: $moved"
detailed_placement
check_placement -verbose

# the repairs of later stages keep them where they are
dict for {name inst} $names {
    if {[string match *sync.stage* $name]} {
        $inst setPlacementStatus FIRM
    }
}
