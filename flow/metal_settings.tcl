# release 1.2 is routed in metal alone, below Metal4, and meets the release's hold floor
set metal_patch_layers Metal1-Metal3
set hold_floor 0.03
