# =============================================================================
# layout_image.tcl  picture of the routed block by unit
# =============================================================================

set lef_dir /opt/orfs/flow/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_def $::env(DEF_IN)

# The final DEF has lost the M7 bands, so they are drawn again from the
# floorplan script.
source [file join [file dirname [info script]] m7_reserve.tcl]

# Units by the names of their registers, one highlight colour each. The
# crossbar takes the selection colour, since the viewer has eight groups.
# Logic cells lost their module names in synthesis and stay grey. With
# MARK_PATTERNS (an ECO's cells), only those are coloured, in one highlight
# group with a label of their own, and the units keep their labels.
set units {
    u_port*          0  {}
    u_bank*          1  {bank machines}
    u_arbiter*       4  {command arbiter}
    u_dfi*           3  {DFI adapter}
    u_write_buffer*  2  {write buffer}
    u_read_buffer*   5  {read buffer}
    u_apb*           6  {APB registers}
    u_clock_reset*   7  {clock and reset}
}
if {![info exists ::env(MARK_PATTERNS)]} {
    set ::env(MARK_PATTERNS) ""
}
set marks $::env(MARK_PATTERNS)
if {$marks eq ""} {
    lappend units u_crossbar* - {crossbar}
}

# Each label stands at the mean position of its unit's cells, and each AXI
# port gets its own.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set labels {}
foreach {pattern group text} $units {
    set prefixes [expr {$pattern eq "u_port*" ? {u_port0 u_port1 u_port2 u_port3} : [list [string trimright $pattern *]]}]
    foreach prefix $prefixes {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {[string match ${prefix}* [$inst getName]] && ![[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            error "no cells named $prefix*"
        }
        set label [expr {$text eq "" ? "AXI port [string index $prefix end]" : $text}]
        lappend labels [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $label
    }
}

# The marked cells are counted, and each pattern must match. Their label
# stands beside the mean of their positions.
set marked 0
set sum_x 0.0
set sum_y 0.0
foreach pattern $marks {
    set matched 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr matched
        }
    }
    if {$matched == 0} {
        error "no cells named $pattern"
    }
    incr marked $matched
}
if {$marked > 0} {
    lappend labels [expr {$sum_x / $marked / $dbu}] [expr {$sum_y / $marked / $dbu - 6.0}] "crossbar ECO, $marked cells"
    puts "marked $marked cells"
}

# Each group of pins is marked by a ruler just outside its die edge, since
# the pins themselves are too small at this scale. The viewer adds the
# ruler's length in um to its label.
set die    [$block getDieArea]
set margin [expr {1.5 * $dbu}]
set pin_groups {
    axi0_*        {AXI port 0 pin span}
    axi1_*        {AXI port 1 pin span}
    axi2_*        {AXI port 2 pin span}
    axi3_*        {AXI port 3 pin span}
    dfi_[a-z]*    {DFI pin span}
    apb_*         {APB, reset and scan pin span}
}
set rulers {}
foreach {pattern text} $pin_groups {
    set boxes {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getName] ne "dfi_clk_out"} {
            lappend boxes [$bterm getBBox]
        }
    }
    if {[llength $boxes] == 0} {
        error "no pins named $pattern"
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {$pattern eq "apb_*"} {
        foreach name {rst_n test_mode scan_en} {
            set box [[$block findBTerm $name] getBBox]
            set y0 [expr {min($y0, [$box yMin])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend rulers [expr {([$die xMin] - $margin) / $dbu}] [expr {$y0 / $dbu}] \
                       [expr {([$die xMin] - $margin) / $dbu}] [expr {$y1 / $dbu}] $text
    } elseif {$y0 > [$die yCenter]} {
        lappend rulers [expr {$x0 / $dbu}] [expr {([$die yMax] + $margin) / $dbu}] \
                       [expr {$x1 / $dbu}] [expr {([$die yMax] + $margin) / $dbu}] $text
    } else {
        lappend rulers [expr {$x0 / $dbu}] [expr {([$die yMin] - $margin) / $dbu}] \
                       [expr {$x1 / $dbu}] [expr {([$die yMin] - $margin) / $dbu}] $text
    }
}

proc draw {units labels rulers} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::clear_labels
    gui::clear_rulers
    gui::fit

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Blockages/Routing" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Rulers" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true

    if {$::env(MARK_PATTERNS) ne ""} {
        foreach pattern $::env(MARK_PATTERNS) {
            select -name $pattern -type Inst -highlight 1
        }
    } else {
        foreach {pattern group text} $units {
            if {$group eq "-"} {
                select -name $pattern -type Inst
            } else {
                select -name $pattern -type Inst -highlight $group
            }
        }
    }
    foreach {x y text} $labels {
        add_label -position [list $x $y] -anchor center -color white -size 14 $text
    }
    foreach {x0 y0 x1 y1 text} $rulers {
        gui::add_ruler $x0 $y0 $x1 $y1 $text
    }
    save_image -width 1200 $::env(IMAGE_OUT)
}

gui::show [list draw $units $labels $rulers] false
