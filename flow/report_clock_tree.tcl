# =============================================================================
# report_clock_tree.tcl  insertion delay by stage on the built tree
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
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Stage arrivals, late, from the ck_root pin
# -----------------------------------------------------------------------------

proc late_arrival {pin} {
    set text [with_output_to_variable out {report_arrival -digits 1 [get_pins $pin]}]
    set best 0.0
    foreach {match value} [regexp -all -inline {r\s+[-0-9.]+:([-0-9.]+)} $out] {
        if {$value > $best} {
            set best $value
        }
    }
    return $best
}

foreach domain {ctl dfi} {
    set flop [lindex [get_cells u_clock_reset.${domain}_div_q*] 0]
    puts [format "%-4s divider clock pin   %7.1f ps" $domain [late_arrival [get_full_name $flop]/CLK]]
    puts [format "%-4s divider buffer out  %7.1f ps" $domain [late_arrival u_clock_reset.u_${domain}_div_buf/Y]]
    puts [format "%-4s bypass mux out      %7.1f ps" $domain [late_arrival u_clock_reset.u_${domain}_clk_mux/Y]]
}

foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    puts [format "gate %-50s %7.1f ps" [get_full_name $gate] [late_arrival [get_full_name $gate]/GCLK]]
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

report_clock_latency
report_clock_skew
