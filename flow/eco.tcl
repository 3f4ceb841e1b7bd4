# =============================================================================
# eco.tcl  timing repair on the routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Design in both modes at SS and FF on its extraction
# -----------------------------------------------------------------------------

# Both corners' libraries are read once, and each scene names its own, so
# shift-mode hold is repaired while functional setup is kept.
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
set_dont_use $::env(DONT_USE_CELLS)

proc report_scenes {label} {
    foreach scene $::scenes {
        puts [format "%s: %-10s setup %7.1f ps, hold %7.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

set block [ord::get_db_block]
report_scenes before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells keep their places and sizes unless the repair needs them, and the
# nets of every new, moved or resized cell lose their wires for the router.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Clock pin slew
# The delay buffers that balance a branch are each put in front of its sinks,
# so the last BUFx4 drives the SRAM clock pins or the sequencer flops, with
# up to 122 ps of slew at SS (86 ps at TT, where the limit is 60). Each driver
# of a clock pin over 60 ps at SS becomes a BUFx16f, and the repair below
# takes up the earlier arrival.
set_scene func_slow
set strong_drivers {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
    if {[get_property $pin slew_max] <= 60.0} {
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[string match BUF* [get_property $driver ref_name]]} {
        dict set strong_drivers [get_full_name $driver] $driver
    }
}
dict for {name driver} $strong_drivers {
    puts "clock driver $name: [get_property $driver ref_name] to BUFx16f_ASAP7_75t_SL"
    replace_cell $driver BUFx16f_ASAP7_75t_SL
}

# test_mode and scan_en are constant in both modes, so the timer gives their
# nets no slew, and routing left the clock mux selects and clock gate test
# enables over the limit. Their limits are repaired with the case analysis
# lifted, then it is set again.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
repair_design -slew_margin 5 -cap_margin 5
foreach mode {func shift} value {0 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {test_mode scan_en}]
}

# Setup is repaired to a margin, since sign-off read 5 ps less than this
# session on an earlier layout (+19.7 against +24.6 ps at SS).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# Input port buffers
# Timing repair can take out the buffer at an input port, which then meets
# logic directly. Each data input whose net reaches anything but one buffer
# or inverter gets a buffer back beside its pin.
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {ck_root apb_clk test_mode scan_en}} {
        continue
    }
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [$master getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {[$pin_box xCenter] / double([$block getDbUnitsPerMicron])}] \
                        [expr {[$pin_box yCenter] / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name [regsub -all {[^A-Za-z0-9]+} $name _]input -net_name [regsub -all {[^A-Za-z0-9]+} $name _]input
    puts "input buffer restored at $name"
}

# Output hold in shift mode
# The ck_root chain ends on a sequencer flop that is clocked about 150 ps
# ahead of the mean register arrival, which the port budgets count from.
# Delay goes at the port buffer's input while functional setup at that port
# keeps the ECO margin and one buffer's delay at SS.
proc port_slack {port side} {
    set slack 1e9
    foreach scene $::scenes {
        foreach end [find_timing_paths -to $port -path_delay $side -scenes $scene] {
            set slack [expr {min($slack, [get_property $end slack])}]
        }
    }
    return $slack
}

set buffer_delay 30.0
foreach port [get_ports -filter "direction == output" scan_out*] {
    set name [get_full_name $port]
    set driver NULL
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set buffer_input [get_pins [$driver getName]/A]
    set added 0
    while {[port_slack $port min] < $::env(ECO_HOLD_MARGIN)
           && [port_slack $port max] > $::env(ECO_HOLD_MARGIN) + $buffer_delay && $added < 12} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $buffer_input \
            -buffer_name ${name}_hold -net_name ${name}_hold
        incr added
    }
    if {$added > 0} {
        puts [format "%-12s %d hold buffers, hold %.1f ps, setup %.1f ps" $name $added \
            [port_slack $port min] [port_slack $port max]]
    }
}
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]
        && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
report_scenes "after (rerouted nets without parasitics)"
write_db $::env(DB_OUT)
