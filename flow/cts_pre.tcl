# =============================================================================
# cts_pre.tcl  clock roots placed and prepared for the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Clock structure
# -----------------------------------------------------------------------------

# ctl_clk has one bypass mux for the ungated tree and one for each group of
# clock gates. Every gate hangs directly on one of them.
set ctl_mux [$block findInst u_clock_reset.u_ctl_clk_mux]
set dfi_mux [$block findInst u_clock_reset.u_dfi_clk_mux]
set apb_mux [$block findInst u_clock_reset.u_apb_clk_mux]
set ctl_muxes [lmap cell [get_cells u_clock_reset.u_ctl_clk*_mux] {$block findInst [get_full_name $cell]}]
set ctl_net [[$ctl_mux findITerm Y] getNet]
set dfi_net [[$dfi_mux findITerm Y] getNet]
set apb_net [[$apb_mux findITerm Y] getNet]
set ctl_nets [lmap mux $ctl_muxes {[$mux findITerm Y] getNet}]

set gates {}
foreach net $ctl_nets {
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
}
if {[llength $ctl_muxes] != 3} {
    utl::error FLW 943 "[llength $ctl_muxes] ctl_clk bypass muxes, 3 expected"
}
if {[llength $gates] != 12} {
    utl::error FLW 940 "[llength $gates] clock gates on the [llength $ctl_muxes] ctl_clk mux outputs, 12 expected"
}

# -----------------------------------------------------------------------------
# Centre of the divided clock sinks
# -----------------------------------------------------------------------------

set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach net [concat $ctl_nets [list $dfi_net]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr sinks
        }
    }
}
set centre_x [expr {$sum_x / $sinks / $dbu}]
set centre_y [expr {$sum_y / $sinks / $dbu}]

# A centre inside a macro or its halo moves sideways to the nearer free edge.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$centre_x > $x0 - 4 && $centre_x < $x1 + 4 && $centre_y > $y0 && $centre_y < $y1} {
        if {$centre_x - $x0 < $x1 - $centre_x} {
            set centre_x [expr {$x0 - 4}]
        } else {
            set centre_x [expr {$x1 + 4}]
        }
    }
}
puts [format "clock root centre %.1f %.1f over %d sinks" $centre_x $centre_y $sinks]

# -----------------------------------------------------------------------------
# Dividers, bypass muxes and clock gates at the centre
# -----------------------------------------------------------------------------

set row 0.27
proc place_at {inst dx dy} {
    upvar centre_x centre_x centre_y centre_y row row
    place_inst -name [$inst getName] -status PLACED \
        -location [list [expr {$centre_x + $dx}] [expr {$centre_y + $dy * $row}]]
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return NULL
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc slvt {inst} {
    set name [[$inst getMaster] getName]
    if {[string match *_R $name]} {
        $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
    }
}

proc isolate {net keep location} {
    # Loads off the clock path move behind a buffer beside the driver.
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $keep} {
            lappend others [get_pins [$iterm getName]]
        }
    }
    if {[llength $others] > 0} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $others -location $location \
            -buffer_name divider_fanout -net_name divider_fanout
    }
}

# The ctl_clk muxes sit in a column beside the gate rows they drive.
foreach mux $ctl_muxes offset {-3 0 3} {
    place_at $mux 0.5 $offset
}
place_at $dfi_mux 0.5 2

foreach domain {ctl dfi} offset {-2 2} {
    set buffer [$block findInst u_clock_reset.u_${domain}_div_buf]
    place_at $buffer -1.0 $offset

    # An even run of inverters between the divider flop and its clock buffer
    # is taken out, with their loads moved to the flop's output. Synthesis
    # can leave one on the flop's QN and placement repair can split it with
    # another, and the pair cost one layout 26 ps of insertion delay.
    set inverters {}
    set cell [driver_of [$buffer findITerm A]]
    while {$cell ne "NULL" && [string match INV* [[$cell getMaster] getName]]} {
        lappend inverters $cell
        set cell [driver_of [first_input $cell]]
    }
    if {[llength $inverters] >= 2 && [llength $inverters] % 2 == 0} {
        set source [[first_input [lindex $inverters end]] getNet]
        set last [[lindex $inverters 0] findITerm Y]
        foreach iterm [[$last getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $source
            }
        }
        foreach inverter $inverters {
            set net [[$inverter findITerm Y] getNet]
            set loads [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
            if {[llength $loads] == 0} {
                puts "divider inverter [$inverter getName] removed"
                odb::dbInst_destroy $inverter
                odb::dbNet_destroy $net
            }
        }
    }

    # Cells between the divider flop and its clock buffer are on the clock
    # path too, so they join the flop and take SLVT. The divider also feeds
    # its own next state and a scan chain, whose wires are kept off the
    # clock path.
    set next $buffer
    set cell [driver_of [$buffer findITerm A]]
    set step 0
    while {$cell ne "NULL"} {
        set location [list [expr {$centre_x - 2.0 - 2.0 * $step}] [expr {$centre_y + ($offset + 1) * $row}]]
        if {[[$cell getMaster] isSequential]} {
            place_at $cell [expr {-4.0 - 2.0 * $step}] $offset
            isolate [[$next findITerm A] getNet] $next $location
            break
        }
        place_at $cell [expr {-2.0 - 2.0 * $step}] $offset
        slvt $cell
        isolate [[$next findITerm A] getNet] $next $location
        set next $cell
        set cell [driver_of [first_input $cell]]
        incr step
    }
    if {$cell eq "NULL"} {
        utl::error FLW 941 "no divider flop behind u_clock_reset.u_${domain}_div_buf"
    }
}

# The sequencer flops on ck_root and the cells that feed them join the
# dividers, so ck_root needs one short tree.
set index 0
foreach iterm [[$block findNet ck_root] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match u_clock_reset.*_div_q* [$inst getName]]} {
        continue
    }
    set dx [expr {-16.0 + 4.0 * ($index % 8)}]
    set dy [expr {8 + 2 * ($index / 8)}]
    place_at $inst $dx $dy
    set feeder [driver_of [$inst findITerm D]]
    if {$feeder ne "NULL" && ![[$feeder getMaster] isSequential]} {
        place_at $feeder [expr {$dx + 2.0}] $dy
    }
    incr index
}

# The mode nets reach the muxes from the west pins, so test_mode gets a
# buffer at its pin and the inverter that gives the functional select moves
# beside the muxes. Both nets are constant, and repair leaves them alone.
set select_inverter [driver_of [$ctl_mux findITerm B2]]
place_at $select_inverter 0.5 -4
set pin_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets test_mode] \
    -location [list [expr {[$pin_box xMax] / double($dbu) + 1.0}] [expr {[$pin_box yCenter] / double($dbu)}]] \
    -buffer_name test_mode_drive -net_name test_mode_drive

# Six gates on each side of the muxes, in the order of their muxes
set index 0
foreach gate $gates {
    set side [expr {$index % 2 ? 3.0 : -6.0}]
    place_at $gate $side [expr {2 * ($index / 2) - 5}]
    incr index
}

# -----------------------------------------------------------------------------
# Pins held off the builder
# -----------------------------------------------------------------------------

# The SRAM clock pins come back after the tree, at the register arrival.
# The mux inputs from ck_root serve shift mode only, and the builder would
# otherwise balance ck_root against every tree behind the muxes.
set ::clock_detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend ::clock_detached [list [$inst getName] clk [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# The forwarded clock port buffers come back on a leaf of their own tree.
proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

foreach iterm [concat {*}[lmap net [concat $ctl_nets [list $dfi_net]] {$net getITerms}]] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [drives_port $inst]} {
        lappend ::clock_detached [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
foreach mux [concat $ctl_muxes [list $dfi_mux $apb_mux]] {
    set iterm [$mux findITerm A1]
    lappend ::clock_detached [list [$mux getName] A1 [[$iterm getNet] getName]]
    $iterm disconnect
}

# -----------------------------------------------------------------------------
# First level below the muxes
# -----------------------------------------------------------------------------

# The ungated ctl_clk sinks and all dfi_clk sinks get one root buffer each
# beside the mux, so every branch has the same depth as a gated one.
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}

# The muxes of the gate groups drive gates only.
foreach mux $ctl_muxes net $ctl_nets {
    if {$mux ne $ctl_mux && [llength [register_pins $net]] > 0} {
        utl::error FLW 942 "[$mux getName] drives registers besides its clock gates"
    }
}

set ::clock_roots {}
foreach domain {ctl dfi} net [list $ctl_net $dfi_net] offset {-4 4} {
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [register_pins $net] \
        -location [list [expr {$centre_x + 0.5}] [expr {$centre_y + $offset * $row}]] \
        -buffer_name ${domain}_clk_root -net_name ${domain}_clk_root]
    lappend ::clock_roots [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
}

# ck_root gets its trunk buffer at the pin, so the port drives no long wire.
set pin_box [[lindex [[$block findBTerm ck_root] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets ck_root] \
    -location [list $pin_x 1.0] -buffer_name ck_root_trunk -net_name ck_root_trunk]
set trunk_net [[[$block findInst [get_full_name $trunk]] findITerm Y] getNet]

detailed_placement

# -----------------------------------------------------------------------------
# Builder arguments
# -----------------------------------------------------------------------------

# Trees are built on these nets only, so the gates stay on the mux output.
# The list is known only here, so the arguments are set from this hook.
set clock_nets [list [$trunk_net getName] [$apb_net getName]]
foreach net $::clock_roots {
    lappend clock_nets [$net getName]
}
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {[llength [register_pins $net]] > 0} {
        lappend clock_nets [$net getName]
    }
}

set ::env(CTS_ARGS) [list -clk_nets $clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(DDRC_CLOCK_MAX_SKEW) -apply_ndr none -no_tree_balance]
puts "clock tree nets: [llength $clock_nets]"
