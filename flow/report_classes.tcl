# =============================================================================
# report_classes.tcl  worst endpoints of a layout stage, for the path classes
# =============================================================================
#
# Reads a database at one corner with the functional SDC (derates and
# uncertainty included) and writes the worst path of each of the worst
# ENDPOINTS setup endpoints in full to REPORT_OUT, for
# scripts/path_classes.py. Parasitics: PARASITICS=placement or
# global_route (estimated, after the tree: propagated clocks), or spef
# (SPEF_IN, propagated clocks). Prints the worst slack, the
# total negative slack and the SLVT share of the logic cells.
#
# DB_IN, SDC_IN, REPORT_OUT; CORNER (slow or fast, default slow),
# PARASITICS (default placement), CLOCK_TREE=1 for a placed database with
# its tree, SPEF_IN, ENDPOINTS (default 500)

set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set endpoints  [expr {[info exists ::env(ENDPOINTS)] ? $::env(ENDPOINTS) : 500}]
set tag        [dict get {slow SS fast FF} $corner]

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT SLVT} {
    foreach group [list AO_*_${tag}_nldm_211120.lib.gz INVBUF_*_${tag}_nldm_220122.lib.gz \
                        OA_*_${tag}_nldm_211120.lib.gz SIMPLE_*_${tag}_nldm_211120.lib.gz \
                        SEQ_*_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(DB_IN)

# After the tree the port budgets follow it and the clocks are propagated;
# at placement they are ideal.
set tree [expr {$parasitics ne "placement" || ([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE))}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source /opt/orfs/flow/platforms/asap7/setRC.tcl

switch -- $parasitics {
    placement    { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    spef         { read_spef $::env(SPEF_IN) }
    default      { error "PARASITICS must be placement, global_route or spef, not $parasitics" }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match fakeram* $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr logic
    if {[string match *_SL $name]} {
        incr slvt
    }
}
puts [format "cells logic %d slvt %d share %.2f%%" $logic $slvt [expr {100.0 * $slvt / max($logic, 1)}]]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

puts [format "corner %s parasitics %s" $corner $parasitics]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

with_output_to_variable text {
    report_checks -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -digits 1
}
set handle [open $::env(REPORT_OUT) w]
puts $handle $text
close $handle
puts "paths of the $endpoints worst endpoints written to $::env(REPORT_OUT)"
