source flow/setup.tcl

foreach script $::env(STAGE_SCRIPTS) {
    source $script
}

set stage_output $::env(STAGE_OUTPUT)
write_db $stage_output
write_def [file rootname $stage_output].def
