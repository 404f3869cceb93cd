# extraction at the sign-off corners
# The kit ships one set of pattern rules, at nominal RC. The slow corner is extracted with every
# capacitance of the rules raised 11% and the fast corner with every capacitance lowered 11%, from
# copies of the rules in the build folder. Wire and via resistance come from the technology LEF.
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set extraction_scale(slow) 1.11
set extraction_scale(typ) 1.0
set extraction_scale(fast) 0.89

proc corner_rules {corner} {
    global extraction_rules extraction_scale flow_dir
    set scale $extraction_scale($corner)
    file mkdir $flow_dir/rcx
    set rules $flow_dir/rcx/$corner.rules
    set handle [open $extraction_rules]
    set lines {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance] && [string is double $distance] && [string is double $resistance]} {
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        lappend lines $line
    }
    close $handle
    set handle [open $rules w]
    puts -nonewline $handle [join $lines \n]
    close $handle
    return $rules
}

# one extraction a corner, each written to its own SPEF
proc extract_corners {prefix} {
    global corners
    set files {}
    foreach corner $corners {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file [corner_rules $corner]
        write_spef ${prefix}_$corner.spef
        dict set files $corner ${prefix}_$corner.spef
    }
    return $files
}

# each scene reads the SPEF of its corner
proc read_corner_parasitics {files} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        read_spef -corner $scene [dict get $files [lindex [split $scene _] end]]
    }
}
