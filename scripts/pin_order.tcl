# usage: tclsh scripts/pin_order.tcl OUTLINE > constraints/pin_order.txt
# OUTLINE is the die, core and macro file that the floorplan stage writes

set handle [open [lindex $argv 0]]
set buffers {}
foreach line [split [read $handle] \n] {
    switch [lindex $line 0] {
        die { lassign $line - die_width die_height }
        core { lassign $line - core_x0 core_y0 core_x1 core_y1 }
        macro {
            lassign $line - name master x0 y0 x1 y1
            if {[string match RM_IHPSG13_2P_* $master]} {
                lappend buffers [list $y0 $x0 $x1]
            }
        }
    }
}
close $handle

# the lower row of channel buffers, west then east
set lower [lrange [lsort -real -index 0 $buffers] 0 1]
lassign [lsort -real -index 1 $lower] lower_west lower_east

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# pins spread evenly over a span, centres on the track grid
proc spread {edge names from to pitch} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set lines {}
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set position [expr {round($position / $pitch) * $pitch}]
        lappend lines [format "%-5s %9.2f %s" $edge $position $name]
        incr index
    }
    return $lines
}

set ingress [concat in_valid in_ready in_sop in_eop [bus in_data 64] in_retx_valid in_retx_ready [bus in_retx_seq 32]]
set dram_write [concat dram_wr_valid dram_wr_ready [bus dram_wr_addr 24] [bus dram_wr_data 144]]
set dram_read [concat dram_rd_req_valid dram_rd_req_ready [bus dram_rd_req_addr 24] dram_rd_valid [bus dram_rd_data 144]]
set dram_status {dram_fault dram_init_req dram_init_done}
set nand {}
for {set channel 0} {$channel < 4} {incr channel} {
    lappend nand [concat nand${channel}_wr_valid nand${channel}_wr_ready nand${channel}_wr_last \
        [bus nand${channel}_wr_data 32] nand${channel}_done nand${channel}_fault \
        nand${channel}_init_req nand${channel}_init_done]
}

set scan [concat [bus scan_in 8] [bus scan_out 8] scan_en scan_mode]
set resets {rst_in_n rst_core_n rst_reg_n}
set clocks {scan_clk clk_in clk_core clk_nand clk_reg}
set register [concat reg_req reg_ack reg_write [bus reg_addr 12] [bus reg_wdata 32] [bus reg_rdata 32] reg_irq]

# south edge, x on the Metal2 tracks
set south_pitch 0.48
set lines {}
set west_end [expr {[lindex $lower_west 1] - 10}]
set split [expr {$core_x0 + ($west_end - $core_x0) * [llength $ingress] / double([llength $ingress] + [llength $dram_write])}]
lappend lines {*}[spread south $ingress $core_x0 [expr {$split - 5}] $south_pitch]
lappend lines {*}[spread south $dram_write [expr {$split + 5}] $west_end $south_pitch]
lappend lines {*}[spread south $dram_read [expr {[lindex $lower_west 1] + 5}] [expr {[lindex $lower_west 2] - 5}] $south_pitch]
lappend lines {*}[spread south $dram_status [lindex $lower_west 2] [lindex $lower_east 1] $south_pitch]
set nand_x0 [expr {[lindex $lower_east 1] + 5}]
set nand_span [expr {([lindex $lower_east 2] - 5 - $nand_x0) / 4.0}]
for {set channel 0} {$channel < 4} {incr channel} {
    set from [expr {$nand_x0 + $channel * $nand_span + 2}]
    lappend lines {*}[spread south [lindex $nand $channel] $from [expr {$from + $nand_span - 4}] $south_pitch]
}

# west edge, y on the Metal3 tracks; clock pins mid-west, register port above them
set west_pitch 0.42
set middle [expr {($core_y0 + $core_y1) / 2.0}]
lappend lines {*}[spread west $scan [expr {$middle - 180}] [expr {$middle - 60}] $west_pitch]
lappend lines {*}[spread west $resets [expr {$middle - 50}] [expr {$middle - 20}] $west_pitch]
lappend lines {*}[spread west $clocks [expr {$middle - 15}] [expr {$middle + 15}] $west_pitch]
lappend lines {*}[spread west $register [expr {$middle + 60}] [expr {$core_y1 - 20}] $west_pitch]

puts "# pin order of afyon_rbc, written by scripts/pin_order.tcl"
puts [format "# for a die of %.2f x %.2f um; edge, centre along the edge in um, port" $die_width $die_height]
puts [join $lines \n]
