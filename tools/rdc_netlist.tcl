source flow/settings.tcl

set top [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set_thread_count $::env(THREADS)

read_liberty {*}$liberty(slow)
read_rtl -top $top {*}$sources

# flat word-level reference: processes as flip-flop cells, kit cells and macros as instances
set base [file rootname $out]
write_reference -findings $base.found -json $base.flat $base.v

# module of every hierarchical instance, so that the check can tell the synchronizers
set_keep_hierarchy -all
link_design
set instances {}
foreach cell [get_cells -hierarchical -filter {is_hierarchical == 1}] {
    set path [string map {/ .} [get_full_name $cell]]
    regsub {__[0-9a-f]+$} [get_property $cell ref_name] {} module
    lappend instances [format {"%s": "%s"} $path $module]
}

set channel [open $base.flat r]
set netlist [read $channel]
close $channel
set channel [open $out w]
puts $channel "\{\"instances\": \{[join $instances {, }]\}, [string range $netlist 1 end]"
close $channel
file delete $base.flat
