# =============================================================================
# eco_crossbar_timing.tcl  slack of the layout and of the patched logic
# =============================================================================

# -----------------------------------------------------------------------------
# Design in both modes at SS and FF on its extraction
# -----------------------------------------------------------------------------

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach corner {slow fast} tag {SS FF} {
    set corner_libs($corner) {}
    foreach vt {RVT SLVT} {
        foreach group [list AO_*_${tag}_nldm_211120.lib.gz INVBUF_*_${tag}_nldm_220122.lib.gz \
                            OA_*_${tag}_nldm_211120.lib.gz SIMPLE_*_${tag}_nldm_211120.lib.gz \
                            SEQ_*_${tag}_nldm_220123.lib] {
            set file $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
            read_liberty $file
            lappend corner_libs($corner) $file
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
    foreach corner {slow fast} {
        lappend corner_libs($corner) $lib_dir/$macro.lib
    }
}

read_db $::env(DB_IN)
set ::clock_tree_built 1
foreach mode {func shift} sdc [list $::env(SDC_IN) $::env(SHIFT_SDC_IN)] {
    set_mode $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
source /opt/orfs/flow/platforms/asap7/setRC.tcl
read_spef -name routed $::env(SPEF_IN)
set scenes {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef routed
        lappend scenes ${mode}_$corner
    }
}

# -----------------------------------------------------------------------------
# Whole layout
# -----------------------------------------------------------------------------

set label $::env(LABEL)
foreach scene $scenes {
    puts [format "%s: %-10s setup %7.1f ps, hold %7.1f ps" $label $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# The worst path of the whole layout in each scene, by its ends
foreach scene $scenes {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            utl::error FLW 952 "no $side path in $scene"
        }
        puts [format "%s: %-10s %s worst path %7.1f ps from %s to %s" $label $scene \
            [expr {$side eq "max" ? "setup" : "hold "}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# -----------------------------------------------------------------------------
# Paths through the patched logic
# -----------------------------------------------------------------------------

# The cells are those the patch removes (before) or adds (after). Paths
# through any of their pins are reported, worst first, in every scene.
set names {}
set stream [open $::env(CELLS_FILE)]
foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $stream
set pins {}
foreach name $names {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] == 0} {
        utl::error FLW 950 "no cell $name in the layout"
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            lappend pins $pin
        }
    }
}
puts "$label: [llength $names] cells of the patch, [llength $pins] output pins"

foreach scene $scenes {
    foreach side {max min} {
        set paths [find_timing_paths -through $pins -path_delay $side -scenes $scene -group_path_count 1]
        if {[llength $paths] == 0} {
            utl::error FLW 951 "no $side path through the patch in $scene"
        }
        set path [lindex $paths 0]
        puts [format "%s: %-10s %s worst through the patch %7.1f ps from %s to %s" $label $scene \
            [expr {$side eq "max" ? "setup" : "hold "}] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

set report_file $::env(REPORT_FILE)
foreach scene $scenes {
    report_checks -through $pins -path_delay max -scenes $scene -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $report_file
    report_checks -through $pins -path_delay min -scenes $scene -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $report_file
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set_scene func_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses in the layout"
