# =============================================================================
# post_floorplan.tcl  scan flop swap and SLVT clock path cells
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has
# QN only, like DFFHQN, so the function is unchanged. The pin sets differ,
# so each flop is rebuilt under its own name rather than swapped in place.
# SE goes to scan_en, and SI stays open until the chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 910 "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops rebuilt as SDFH, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 911 "$plain flops have no scan twin"
}

# -----------------------------------------------------------------------------
# Clock path cells to SLVT
# -----------------------------------------------------------------------------

# Divider flops, their clock buffers, the bypass muxes and every clock gate
# take SLVT to meet the insertion budget. Footprints and pins are the same.
set clock_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]
        || [string match u_clock_reset.u_*_div_buf $name]
        || [string match u_clock_reset.u_*_clk*_mux $name]
        || [string match u_clock_reset.*_div_q* $name]} {
        lappend clock_cells $inst
    }
}

foreach inst $clock_cells {
    set master_name [[$inst getMaster] getName]
    if {[string match *_SL $master_name]} {
        continue
    }
    set fast_name [regsub {_R$} $master_name _SL]
    set fast [$db findMaster $fast_name]
    if {$fast eq "NULL"} {
        utl::error FLW 912 "no SLVT twin for $master_name"
    }
    $inst swapMaster $fast
}
puts "clock path: [llength $clock_cells] cells in SLVT"
