# =============================================================================
# macro_place.tcl  buffer SRAM clusters in the middle band
# =============================================================================

# Each buffer is one cluster. West to east inside a cluster:
#   data 0 (MY) | bank 0 channel | side 0 (R0) side 1 (MY) | bank 1 channel | data 1 (R0)
# The macro pins sit on the R0 west edge, so MY turns them east. Both data
# macros face each other, and each side macro faces its own data macro across
# the channel that holds that bank's SEC-DED and buffer logic.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

set data_w    16.72
set data_h    84.0
set side_w    8.36
set side_h    42.0

# A channel of 20 um leaves rows of 16 um inside the 2 um halos, wide enough
# for their own well taps.
set channel   20.0
set back_gap  4.0

set cluster_w [expr {2 * $data_w + 2 * $channel + 2 * $side_w + $back_gap}]

# The band sits below the middle, since the AXI ports in the north band hold
# most of the logic outside the buffers.
set data_y    [expr {$core_y0 + 0.20 * $core_h}]
set side_y    [expr {$data_y + ($data_h - $side_h) / 2}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "macro $pattern of $master: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc snap {value} {
    # Macro origins go on the placement site grid.
    expr {round($value / 0.054) * 0.054}
}

foreach {buffer centre} [list u_write_buffer 0.27 u_read_buffer 0.73] {
    set x [expr {$core_x0 + $centre * $core_w - $cluster_w / 2}]

    set data0 [find_macro "${buffer}.g_bank*0*" fakeram_256x128]
    set side0 [find_macro "${buffer}.g_bank*0*" fakeram7_256x32]
    set side1 [find_macro "${buffer}.g_bank*1*" fakeram7_256x32]
    set data1 [find_macro "${buffer}.g_bank*1*" fakeram_256x128]

    place_macro -macro_name $data0 -location [list [snap $x] [snap $data_y]] -orientation MY
    set x [expr {$x + $data_w + $channel}]
    place_macro -macro_name $side0 -location [list [snap $x] [snap $side_y]] -orientation R0
    set x [expr {$x + $side_w + $back_gap}]
    place_macro -macro_name $side1 -location [list [snap $x] [snap $side_y]] -orientation MY
    set x [expr {$x + $side_w + $channel}]
    place_macro -macro_name $data1 -location [list [snap $x] [snap $data_y]] -orientation R0
}

# Keep-out: a hard placement blockage over each macro and its 2 um halo, so
# that global placement already leaves the pin edge free.
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        puts [format "macro %-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
