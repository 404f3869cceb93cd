# core reset synchronizer at the core centre
# Its output reaches the reset pins of about 6,000 core flops all over the die. Left to the placer
# it sat near its pin at the west edge, and the recovery check of the farthest flops missed by
# 0.11 ns after the last repair; from the centre the longest reset path is about a third shorter.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {30 * [$block getDbUnitsPerMicron]}]

# the nearest free row spot to the centre, clear of macros and blockages by 30 um
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
proc clear {x y width obstacles margin row_height} {
    foreach box $obstacles {
        if {$x + $width + $margin > [$box xMin] && $x - $margin < [$box xMax] &&
            $y + $row_height + $margin > [$box yMin] && $y - $margin < [$box yMax]} {
            return 0
        }
    }
    return 1
}
# two stages and the bypass, or from release 1.5 on three stages and the bypass, which take a wider spot
set cells 0
foreach inst [$block getInsts] {
    if {[string match "${reset_sync_centred}.*" [$inst getName]]} { incr cells }
}
set width [expr {($cells > 3 ? 16 : 12) * 4 * $site_width}]
set spot {}
for {set step 0} {$step < 2000 && ![llength $spot]} {incr step} {
    foreach dy [list [expr {$step * $row_height}] [expr {-$step * $row_height}]] {
        foreach dx [list [expr {$step * 4 * $site_width}] [expr {-$step * 4 * $site_width}]] {
            set x [expr {$centre_x + $dx - ($centre_x + $dx) % $site_width}]
            set y [expr {$centre_y + $dy - ($centre_y + $dy - [$core yMin]) % $row_height}]
            if {![llength $spot] && [clear $x $y $width $obstacles $margin $row_height]} {
                set spot [list $x $y]
            }
        }
    }
}
if {![llength $spot]} {
    error "no free spot near the core centre for $reset_sync_centred"
}
lassign $spot spot_x spot_y

set row {}
foreach candidate [$block getRows] {
    if {[[$candidate getBBox] yMin] == $spot_y} { set row $candidate }
}
if {$row eq ""} {
    error "no row at the spot found for $reset_sync_centred"
}
set row_x [[$row getBBox] xMin]
set x [expr {$spot_x - ($spot_x - $row_x) % $site_width}]
set fixed 0
foreach inst [$block getInsts] {
    if {![string match "${reset_sync_centred}.*" [$inst getName]]} continue
    $inst setOrient [$row getOrient]
    $inst setLocation $x $spot_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
    incr fixed
}
if {$fixed != 3 && $fixed != 4} {
    error "expected the two or three stages and the bypass of $reset_sync_centred, found $fixed cells"
}
puts [format "reset synchronizer %s fixed at (%.1f, %.1f) um" $reset_sync_centred \
    [expr {double($spot_x) / [$block getDbUnitsPerMicron]}] [expr {double($spot_y) / [$block getDbUnitsPerMicron]}]]
