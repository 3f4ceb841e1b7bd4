# =============================================================================
# m7_reserve.tcl  M7 tracks kept free for the SoC
# =============================================================================

# A third of M7 is blocked in evenly spaced vertical bands over the whole
# height, so the top level can route across the block there. The bands repeat
# at the mesh pitch and sit midway between the M7 power straps.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer M7]
set track  [$layer getPitch]

set period [expr {round(21.6 * $dbu)}]
set start  [expr {round(8.6 * $dbu)}]
set bands  [expr {([$die dx] - $start) / $period}]
set width  [expr {([$die dx] / (3 * $bands) / $track + 1) * $track}]

for {set band 0} {$band < $bands} {incr band} {
    set x0 [expr {[$die xMin] + $start + $band * $period}]
    odb::dbObstruction_create $block $layer $x0 [$die yMin] [expr {$x0 + $width}] [$die yMax]
}

set share [expr {100.0 * $bands * $width / [$die dx]}]
puts [format "M7 reservation: %d bands of %.3f um every %.1f um, %.1f%% of the width" \
    $bands [expr {$width / double($dbu)}] [expr {$period / double($dbu)}] $share]
if {$share < 33.3} {
    utl::error FLW 930 "M7 reservation covers only [format %.1f $share]%"
}
