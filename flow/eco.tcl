# =============================================================================
# eco.tcl  timing repair on the routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Design at SS and FF on its extraction
# -----------------------------------------------------------------------------

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {RVT SLVT} {
        foreach group [list AO_*_${tag}_nldm_211120.lib.gz INVBUF_*_${tag}_nldm_220122.lib.gz \
                            OA_*_${tag}_nldm_211120.lib.gz SIMPLE_*_${tag}_nldm_211120.lib.gz \
                            SEQ_*_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
}

read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source /opt/orfs/flow/platforms/asap7/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_IN)
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
puts "before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells keep their places unless the repair needs room, and the nets of every
# new or moved cell lose their wires for the router to lay again.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0

# -----------------------------------------------------------------------------
# Fill and save
# -----------------------------------------------------------------------------

filler_placement {DECAP* FILLER*}
global_connect
check_placement
puts "after: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps (rerouted nets without parasitics)"
write_db $::env(DB_OUT)
