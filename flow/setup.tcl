if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}
source flow/reports.tcl

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# libraries at three corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty -corner $corner $file
    }
}

# design, from the netlist or from the stage before
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $::env(DESIGN)
} elseif {[file extension $stage_input] eq ".def"} {
    read_def $stage_input
} else {
    read_db $stage_input
}

# the flow's constraints, and shift mode beside them: the flow constraints time the functional
# ports on the functional clocks only, so their shift paths get hold repair in the second mode.
# Shift mode gets its scenes only for that repair, because the timer's properties (clock
# arrivals) then take the worst over both modes.
proc read_modes {} {
    global shift_sdc
    read_sdc -mode flow $::env(SDC)
    read_sdc -mode shift $shift_sdc
    set_mode flow
}
proc time_shift_mode {} {
    global shift_corners liberty
    foreach corner $shift_corners {
        define_scene shift_$corner -mode shift -liberty [lmap file $liberty($corner) { file rootname [file tail $file] }]
        set_wire_values shift_$corner $corner
    }
    set_mode flow
}

# the run stops on a constraint that matches nothing
log_begin $flow_dir/sdc_read.log
read_modes
log_end
set handle [open $flow_dir/sdc_read.log]
set unmatched [regexp -all -inline -line {^.*STA-[0-9]+.*(?:not found|does nothing|no valid objects).*$} [read $handle]]
close $handle
if {[llength $unmatched]} {
    error "constraints that match nothing:\n[join $unmatched \n]"
}
set block_of_stage [ord::get_db_block]

# wire parasitics, the kit flow's correlated values spread 11% for the slow and fast corners
proc set_wire_values {scene corner} {
    set scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]
    set_layer_rc -corner $scene -layer Metal1 -resistance [expr {8.55e-3 * $scale}] -capacitance [expr {1.69e-4 * $scale}]
    set_layer_rc -corner $scene -layer Metal2 -resistance [expr {2.54e-3 * $scale}] -capacitance [expr {1.69e-4 * $scale}]
    set_layer_rc -corner $scene -layer Metal3 -resistance [expr {1.54e-3 * $scale}] -capacitance [expr {1.83e-4 * $scale}]
    set_layer_rc -corner $scene -layer Metal4 -resistance [expr {6.31e-4 * $scale}] -capacitance [expr {1.66e-4 * $scale}]
    set_layer_rc -corner $scene -layer Metal5 -resistance [expr {6.84e-4 * $scale}] -capacitance [expr {8.57e-5 * $scale}]
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $scene -via $via -resistance [expr {2.0e-3 * $scale}]
    }
    set_layer_rc -corner $scene -via TopVia1 -resistance [expr {4.0e-4 * $scale}]
    set_wire_rc -corner $scene -signal -resistance [expr {2.07e-3 * $scale}] -capacitance [expr {1.73e-4 * $scale}]
    set_wire_rc -corner $scene -clock -resistance [expr {2.49e-3 * $scale}] -capacitance [expr {1.45e-4 * $scale}]
}
foreach corner $corners {
    set_wire_values $corner $corner
}

set_dont_use $layout_dont_use
if {[$block_of_stage getRows] ne ""} {
    set_routing_layers -signal [join $signal_layers -]
}

# mean clock arrival at a clock's registers in the flow mode; scan_clk reaches every register
# through the muxes too, so it is held off while the functional arrival is read, in shift mode as
# well, because the arrival property takes the worst over the modes that have scenes
proc mean_latency {clock pattern} {
    set_mode shift
    set_case_analysis 0 [get_ports scan_mode]
    set_mode flow
    set_case_analysis 0 [get_ports scan_mode]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    unset_case_analysis [get_ports scan_mode]
    set_mode shift
    set_case_analysis 1 [get_ports scan_mode]
    set_mode flow
    expr {$count ? $sum / $count : 0.0}
}
