# =============================================================================
# post_cts.tcl  tree balance, macro and port clocks, then repair
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
source $::env(DDRC_SDC)
estimate_parasitics -placement

proc pin_of {iterm} {
    get_pins [$iterm getName]
}

proc location_of {inst} {
    set box [$inst getBBox]
    list [expr {[$box xCenter] / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
         [expr {[$box yCenter] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Register and macro clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            lappend sinks [pin_of $iterm]
        } elseif {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        }
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Pins held off the builder
# -----------------------------------------------------------------------------

set ctl_divider [lindex [get_cells u_clock_reset.ctl_div_q*] 0]
set divider_leaf [[[$block findInst [get_full_name $ctl_divider]] findITerm CLK] getNet]

set port_buffers {}
foreach entry $::clock_detached {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$pin_name eq "A1" && [string match *apb* $inst_name]} {
        # The APB mux lies at the west edge. It takes ck_root in shift mode
        # only, through a buffer of its own at the pin, so its wire loads
        # neither the trunk nor the divider leaf.
        $iterm connect [$block findNet ck_root]
        set pin_box [[lindex [[$block findBTerm ck_root] getBPins] 0] getBBox]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [pin_of $iterm] \
            -location [list [expr {[$pin_box xCenter] / double($dbu)}] 2.0] \
            -buffer_name apb_mux_shift_clock -net_name apb_mux_shift_clock
    } elseif {$pin_name eq "A1"} {
        $iterm connect $divider_leaf
    } elseif {$pin_name eq "clk"} {
        $iterm connect [$block findNet $net_name]
    } else {
        lappend port_buffers [list $iterm $net_name]
    }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------

# Every branch is delayed at its root to the mean arrival of the ungated
# ctl_clk registers, the largest tree. dfi_clk is held to it as well, since
# both clocks meet at the crossing flops.
set ctl_root [$block findNet [get_full_name [get_nets ctl_clk_root*]]]
set target [mean_arrival [tree_sinks $ctl_root]]
puts [format "branch balance target %.1f ps" $target]

# A buffer taken out again: its loads go back to its input net.
proc unbuffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# A branch is delayed between its driver and its head pins, and each new
# buffer goes in front of the one before it, so the chain ends on the
# branch's own last stage and the sinks keep their strong driver. The first
# buffer is put at `toward` and the rest step back to the driver. The chain
# aims 12 ps below the target and ends on the count whose mean lies nearest
# that aim: a last buffer that overshoots by more than the branch fell short
# is taken out again. One buffer moves a branch by up to 22 ps, and stopping
# on the first count past the aim left branches up to 10 ps over the target
# before routing and the latest sink over the insertion limit after it.
proc pad_branch {head_pins sinks target label {toward {}}} {
    set added 0
    set aim [expr {$target - 12.0}]
    set mean [mean_arrival $sinks]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $head_pins 0]] -filter "direction == output"]]
    set start [location_of [[ord::get_db_block] findInst [get_full_name $driver]]]
    if {$toward eq ""} {
        set toward $start
    }
    while {$mean < $aim && $added < 24} {
        set share [expr {max(0.0, 1.0 - 0.2 * $added)}]
        set location [list [expr {[lindex $start 0] + $share * ([lindex $toward 0] - [lindex $start 0])}] \
                           [expr {[lindex $start 1] + $share * ([lindex $toward 1] - [lindex $start 1])}]]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $head_pins -location $location \
            -buffer_name ${label}_delay -net_name ${label}_delay]
        estimate_parasitics -placement
        set short [expr {$aim - $mean}]
        set mean [mean_arrival $sinks]
        if {$mean - $aim > $short} {
            unbuffer [get_full_name $buffer]
            estimate_parasitics -placement
            set mean [mean_arrival $sinks]
            break
        }
        set head_pins [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $head_pins 0]] -filter "direction == output"]] -filter "direction == input"]
        incr added
    }
    puts [format "%-50s %2d delay buffers, mean %.1f ps" $label $added $mean]
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [pin_of $iterm]
        }
    }
    return $pins
}

foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
    set inst [$block findInst [get_full_name $gate]]
    set net [[$inst findITerm GCLK] getNet]
    set label [regsub -all {[^A-Za-z0-9]+} [get_full_name $gate] _]
    set macro_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [pin_of $iterm]
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $macro_pins] == 0} {
        pad_branch [load_pins $net] [tree_sinks $net] $target $label
        continue
    }

    # The SRAM clock pins get a branch and a strong driver of their own
    # beside them, balanced apart from the gate's registers. A shared driver
    # would bring the pins one tree level ahead of the registers. A feed
    # buffer beside the gate drives the wire across the channel, since the
    # gate alone on that wire is timed 30 ps late before routing.
    set macro_names [lmap pin $macro_pins {get_full_name $pin}]
    set register_sinks {}
    foreach sink [tree_sinks $net] {
        if {[get_full_name $sink] ni $macro_names} {
            lappend register_sinks $sink
        }
    }
    set register_heads {}
    foreach pin [load_pins $net] {
        if {[get_full_name $pin] ni $macro_names} {
            lappend register_heads $pin
        }
    }
    set pins_at [list [expr {$sum_x / [llength $macro_pins] / $dbu}] [expr {$sum_y / [llength $macro_pins] / $dbu}]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $macro_pins -location $pins_at \
        -buffer_name ${label}_macro_driver -net_name ${label}_macro_driver
    estimate_parasitics -placement
    if {[llength $register_heads] > 0} {
        pad_branch $register_heads $register_sinks $target ${label}_registers
    }
    set macro_head [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $macro_pins 0]] -filter "direction == output"]] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $macro_head -location [location_of $inst] \
        -buffer_name ${label}_macro_feed -net_name ${label}_macro_feed
    estimate_parasitics -placement
    set feed_head [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $macro_head] -filter "direction == output"]] -filter "direction == input"]
    pad_branch $feed_head $macro_pins $target ${label}_macros
}

set dfi_root [$block findNet [get_full_name [get_nets dfi_clk_root*]]]
pad_branch [load_pins $dfi_root] [tree_sinks $dfi_root] $target dfi_clk_root

# The divider flops stay at the head of the tree, since they start the
# divided clocks, and so does the flop that holds them. Every other ck_root
# register gets a branch of its own, delayed to the same target, so that the
# sequencer's paths into the divided domains, the ends of its scan chain and
# shift mode see balanced clocks. Its one path back to the holding flop then
# has a cycle less the delay, and the holding flop's paths into it take hold
# buffers.
set divider_inputs [get_pins -of_objects [get_cells u_clock_reset.*_div_q*] -filter "name == D"]
set head_cells {}
foreach start [get_fanin -to $divider_inputs -startpoints_only -only_cells] {
    lappend head_cells [get_full_name $start]
}
set sequencer_pins {}
set sum_x 0.0
set sum_y 0.0
foreach pin [get_pins -of_objects [all_registers -clock ck_root -edge_triggered] -filter "is_register_clock == 1"] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $cell_name]
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {$clocks ne "ck_root" || $cell_name in $head_cells} {
        continue
    }
    lappend sequencer_pins $pin
    lassign [location_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count [llength $sequencer_pins]
puts "sequencer branch: $count registers, [llength $head_cells] at the head of the tree: [lsort $head_cells]"
set sequencer_at [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $sequencer_pins -load_pins_on_diff_nets \
    -location $sequencer_at -buffer_name sequencer_clock -net_name sequencer_clock
estimate_parasitics -placement
set sequencer_head [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $sequencer_pins 0]] -filter "direction == output"]] -filter "direction == input"]
pad_branch $sequencer_head $sequencer_pins $target sequencer_clock $sequencer_at

# apb_clk has no phase to the divided clocks in functional mode, but in shift
# mode ck_root clocks every register through the bypass inputs. The APB
# branch is delayed to the ctl_clk registers' arrival in shift mode, so that
# shift-mode hold between the domains needs no padding.
set_case_analysis 1 [get_ports test_mode]
set apb_root [[[$block findInst u_clock_reset.u_apb_clk_mux] findITerm Y] getNet]
set shift_target [mean_arrival [tree_sinks $ctl_root]]
puts [format "shift mode balance target %.1f ps" $shift_target]
# The APB branch ends 30 ps late at SS, since its delay cells scale less
# than the ctl_clk path from SS to FF.
pad_branch [load_pins $apb_root] [tree_sinks $apb_root] [expr {$shift_target + 30.0}] apb_clk_root
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Forwarded clock ports
# -----------------------------------------------------------------------------

# Each port buffer is hung on the leaf of its own clock's tree nearest the
# port, so the port sees a register's arrival. An early port is delayed
# ahead of its buffer.
proc leaf_nets {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set leaves [lsort -unique [concat $leaves [list $net]]]
        } elseif {[string match BUF* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                }
            }
        }
    }
    return $leaves
}

proc port_register_pins {ports} {
    set cells {}
    set inputs  [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set ends {}
    if {[llength $inputs] > 0} {
        lappend ends {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs] > 0} {
        lappend ends {*}[get_fanin -to $outputs -startpoints_only]
    }
    foreach end $ends {
        if {![get_property $end is_port]} {
            lappend cells [get_full_name [get_cells -of_objects $end]]
        }
    }
    get_pins -of_objects [get_cells [lsort -unique $cells]] -filter "is_register_clock == 1"
}

set ctl_mux_nets [lmap cell [get_cells u_clock_reset.u_ctl_clk*_mux] \
    {[[[$block findInst [get_full_name $cell]] findITerm Y] getNet] getName}]
foreach entry $port_buffers {
    lassign $entry iterm net_name
    if {$net_name in $ctl_mux_nets} {
        set root $ctl_root
        set registers [port_register_pins [get_ports axi*]]
    } else {
        set root $dfi_root
        set registers [port_register_pins [lsearch -all -inline -not [get_ports dfi_*] [get_ports dfi_clk_out]]]
    }
    set port_buffer [$iterm getInst]
    lassign [location_of $port_buffer] port_x port_y
    set best NULL
    set best_distance 1e12
    foreach leaf [leaf_nets $root] {
        lassign [location_of [driver_of $leaf]] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect $best
    estimate_parasitics -placement

    set port [get_ports -of_objects [get_nets [[[$port_buffer findITerm Y] getNet] getName]]]
    set mean [mean_arrival $registers]
    set added 0
    while {[get_property $port arrival_max_rise] < $mean - 12.0 && $added < 16} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [pin_of $iterm] -location [list $port_x $port_y] \
            -buffer_name [get_full_name $port]_delay -net_name [get_full_name $port]_delay
        estimate_parasitics -placement
        incr added
    }
    puts [format "%-12s on leaf %.1f um away, %d delay buffers, port %.1f ps, registers %.1f ps" \
        [get_full_name $port] $best_distance $added [get_property $port arrival_max_rise] $mean]
}

# -----------------------------------------------------------------------------
# Constant nets
# -----------------------------------------------------------------------------

# scan_en and test_mode are held by case analysis, so repair passes them by,
# but the gates and muxes now lie far from where their enables were buffered.
# Their limits are repaired with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
source $::env(DDRC_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The domain reset leaves the ck_root sequencer about 400 ps ahead of the
# divided clocks, so its paths into them take hold delay here. Delay at the
# sequencer alone does not fit, since its slowest reset paths keep only 80 ps
# of setup slack.

repair_timing_helper
detailed_placement
check_placement -verbose
