source flow/settings_1v4.tcl
