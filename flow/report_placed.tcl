# =============================================================================
# report_placed.tcl  placed timing at SS with derates
# =============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT SLVT} {
    foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                   SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
    incr cells
}
puts "instances $cells macros $macros"
report_design_area

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
