# =============================================================================
# views_readback.tcl  hand-off views timed against the sign-off figures
# =============================================================================

# One view, mode and corner a session, in a timer that has never seen the
# layout database or the sign-off SDC procedures. Every figure must be read: a
# missing file, figure or report line fails the check.

package require json

set view    $::env(VIEW)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set tag     [dict get {slow SS fast FF} $corner]
set views   $::env(VIEWS_DIR)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "VIEWS CHECK FAIL missing or empty: $path"
        exit 1
    }
    return $path
}

# -----------------------------------------------------------------------------
# Sign-off figures
# -----------------------------------------------------------------------------

set stream [open [need $::env(REPORT_JSON)]]
set report [json::json2dict [read $stream]]
close $stream
set figures {}
foreach name [list setup_slack_${mode}_${tag}_ns hold_slack_${mode}_${tag}_ns period_ns] {
    if {![dict exists $report figures $name] || ![string is double -strict [dict get $report figures $name]]} {
        puts "VIEWS CHECK FAIL no figure $name in $::env(REPORT_JSON)"
        exit 1
    }
    dict set figures $name [expr {1000.0 * [dict get $report figures $name]}]
}
set period    [dict get $figures period_ns]
set tolerance [expr {0.02 * $period}]

# -----------------------------------------------------------------------------
# View at its corner
# -----------------------------------------------------------------------------

if {$view eq "netlist"} {
    foreach vt {RVT SLVT} {
        foreach group [list AO_*_${tag}_nldm_211120.lib.gz INVBUF_*_${tag}_nldm_220122.lib.gz \
                            OA_*_${tag}_nldm_211120.lib.gz SIMPLE_*_${tag}_nldm_211120.lib.gz \
                            SEQ_*_${tag}_nldm_220123.lib] {
            read_liberty [need $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]]
        }
    }
    read_liberty [need $lib_dir/fakeram_256x128.lib]
    read_liberty [need $lib_dir/fakeram7_256x32.lib]
    read_verilog [need $views/ddrc.v]
    link_design ddrc
    read_spef [need $views/ddrc_$corner.spef]
    set ::clock_tree_built 1
    read_sdc [need $views/ddrc_${mode}_[string tolower $tag].sdc]
    set_propagated_clock [all_clocks]
} elseif {$view eq "model"} {
    # The model stands in a wrapper with the block's own ports. The buffers
    # of the kit are read for the port drivers.
    foreach vt {RVT SLVT} {
        read_liberty [need $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    }
    read_liberty [need $views/ddrc_$corner.lib]
    set stream [open [need $views/ddrc.v]]
    set header [read $stream 200000]
    close $stream
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
    if {[llength $declarations] == 0} {
        puts "VIEWS CHECK FAIL no port declarations read from $views/ddrc.v"
        exit 1
    }
    set names {}
    set body {}
    foreach {line direction range name} $declarations {
        lappend names $name
        lappend body "  $direction $range$name;"
    }
    set wrapper [file join $::env(WORK_DIR) ddrc_model_top_$corner.v]
    set stream [open $wrapper w]
    puts $stream "module ddrc_model_top ([join $names {, }]);"
    puts $stream [join $body "\n"]
    puts $stream "  ddrc u_ddrc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ddrc_model_top
    read_sdc [need $views/ddrc_${corner}_model.sdc]
    # The model's check arcs (setup and hold at its inputs, minimum period)
    # hold the block's on-chip variation derates, but its delay arcs (clock
    # to output) are written without them, as a plain delay that the top's
    # own derate scales. The model's SDC leaves derates out, so the block's
    # global derates, from the hand-off SDC of this mode and corner, stand
    # here for the top's. Without them the outputs read up to 5% of their
    # clock-to-output delay optimistic at hold.
    set stream [open [need $views/ddrc_${mode}_[string tolower $tag].sdc]]
    set derates [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} [read $stream]]
    close $stream
    if {[lsort [lmap {line side factor} $derates {set side}]] ne {early late}} {
        puts "VIEWS CHECK FAIL no global early and late derate read from $views/ddrc_${mode}_[string tolower $tag].sdc"
        exit 1
    }
    foreach {line side factor} $derates {
        set_timing_derate -$side $factor
        puts "model context: set_timing_derate -$side $factor"
    }
} else {
    puts "VIEWS CHECK FAIL unknown view $view"
    exit 1
}

# -----------------------------------------------------------------------------
# Worst slacks
# -----------------------------------------------------------------------------

proc worst {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 4]
    if {![regexp "worst slack $side (\[-0-9.\]+)" $text -> slack]} {
        puts "VIEWS CHECK FAIL worst $side slack not read: $text"
        exit 1
    }
    return $slack
}

set setup [worst max]
set hold  [worst min]

# The model keeps the internal register paths only as the minimum period of
# each clock pin, so that check joins its setup figure.
if {$view eq "model"} {
    with_output_to_variable text [list report_check_types -min_period -verbose -digits 4]
    set checks [regexp -all -inline {Pin: (\S+)\s+[-0-9.]+\s+period\s+[-0-9.]+\s+min period\s+-+\s+([-0-9.]+)\s+slack} $text]
    if {[llength $checks] == 0} {
        puts "VIEWS CHECK FAIL no minimum period check read from the model"
        puts $text
        exit 1
    }
    foreach {match pin slack} $checks {
        set setup [expr {min($setup, $slack)}]
    }
}

# -----------------------------------------------------------------------------
# Port paths
# -----------------------------------------------------------------------------

# A model holds no register-to-register hold check, so its hold figure is
# that of the port paths. The netlist's port paths, kept from its own
# session, are the reference for it.
# The path ends of one search are gone once the next one starts, so each
# is read at once.
proc port_worst {side} {
    set slacks [lmap end [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 1] {
        get_property $end slack
    }]
    lappend slacks {*}[lmap end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1] {
        get_property $end slack
    }]
    if {[llength $slacks] == 0} {
        puts "VIEWS CHECK FAIL no port paths timed"
        exit 1
    }
    tcl::mathfunc::min {*}$slacks
}

set port_file [file join $::env(WORK_DIR) ports_${mode}_$corner.txt]
set references [list setup sign-off [dict get $figures setup_slack_${mode}_${tag}_ns]]
if {$view eq "netlist"} {
    set stream [open $port_file w]
    puts $stream "setup [port_worst max] hold [port_worst min]"
    close $stream
    lappend references hold sign-off [dict get $figures hold_slack_${mode}_${tag}_ns]
} else {
    set stream [open [need $port_file]]
    set ports [read $stream]
    close $stream
    if {![string is double -strict [lindex $ports 3]]} {
        puts "VIEWS CHECK FAIL port figures not read from $port_file"
        exit 1
    }
    set hold [port_worst min]
    lappend references hold "netlist ports" [lindex $ports 3]
    puts [format "sign-off hold, internal paths included: %.1f ps" [dict get $figures hold_slack_${mode}_${tag}_ns]]
}

set failed 0
foreach {side source theirs} $references {
    set ours [set $side]
    set gap [expr {$ours - $theirs}]
    set verdict [expr {abs($gap) <= $tolerance ? "agrees" : "DIFFERS"}]
    if {$verdict ne "agrees"} {
        set failed 1
    }
    puts [format "VIEWS CHECK %-7s %-5s %s %-5s %9.1f ps, %-13s %9.1f ps, gap %+7.1f ps (limit %.1f) %s" \
        $view $mode $tag $side $ours $source $theirs $gap $tolerance $verdict]
}

# -----------------------------------------------------------------------------
# Hold at each port, for scripts/port_gaps.py
# -----------------------------------------------------------------------------

# With PORTS_OUT set, the worst hold slack of every data port that a path
# meets is written, so that the two views can be compared port by port. A
# clock port is left out: its slack is that of every path it clocks.
if {[info exists ::env(PORTS_OUT)]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set stream [open $::env(PORTS_OUT) w]
    set written 0
    foreach port [get_ports *] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        set slack [get_property $port slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            puts $stream [format "%s %s %.3f" [get_full_name $port] [get_property $port direction] $slack]
            incr written
        }
    }
    close $stream
    if {$written == 0} {
        puts "VIEWS CHECK FAIL no port hold written to $::env(PORTS_OUT)"
        exit 1
    }
}
exit $failed
