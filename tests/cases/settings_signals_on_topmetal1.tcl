# flow settings with the signal layers reaching TopMetal1; the floorplan check must refuse them
source flow/settings.tcl
set signal_layers {Metal1 TopMetal1}
