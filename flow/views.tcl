# =============================================================================
# views.tcl  hand-off timing view of one corner
# =============================================================================

# One corner a session, so the view holds that corner's clock-to-output
# alone. The SDC has no set_driving_cell, whose slow cell would enter every
# arc from a clock port.
set corner  $::env(CORNER)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set tag     [dict get {slow SS fast FF} $corner]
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
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
read_spef $::env(SPEF_IN)
set_propagated_clock [all_clocks]

# The model carries the tree's latency in its arcs, not as source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ddrc_$corner $::env(VIEWS_DIR)/ddrc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $::env(VIEWS_DIR)/ddrc.lef
}
