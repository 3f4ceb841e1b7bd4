# =============================================================================
# pins.tcl  pin sides and order by interface
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] dx] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# -----------------------------------------------------------------------------
# North: AXI ports 0 to 3 west to east, ctl_clk_out between ports 1 and 2
# -----------------------------------------------------------------------------

set segment [expr {$die_w / 4.0}]
for {set port 0} {$port < 4} {incr port} {
    set x0 [expr {$port * $segment + 1.0}]
    set x1 [expr {($port + 1) * $segment - 1.0}]
    set_io_pin_constraint -pin_names [port_names axi${port}_*] -region top:${x0}-${x1}
}

set middle [expr {$die_w / 2.0}]
set_io_pin_constraint -pin_names [port_names ctl_clk_out] \
    -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

# -----------------------------------------------------------------------------
# South: DFI, with ck_root and dfi_clk_out in the middle
# -----------------------------------------------------------------------------

# ck_root enters below the dividers, which sit at the centre of the clock
# sinks, so its trunk runs straight north.
set dfi_ports [lsearch -all -inline -not [port_names dfi_*] dfi_clk_out]
set_io_pin_constraint -pin_names $dfi_ports -region bottom:*
set_io_pin_constraint -pin_names [port_names {ck_root dfi_clk_out}] \
    -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

# -----------------------------------------------------------------------------
# West: APB, resets and test
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {apb_* rst_n test_mode scan_en scan_in* scan_out*}] \
    -region left:*
