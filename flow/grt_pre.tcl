# =============================================================================
# grt_pre.tcl  clock trunk layers and rule before global routing
# =============================================================================

set block [ord::get_db_block]

# Trunks are the clock nets that reach no register or macro clock pin. They
# run on M5 and M6 at double width and spacing, which halves their
# resistance and keeps crosstalk off the shared part of every clock path.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}

# -----------------------------------------------------------------------------
# Trunk nets from the ck_root pin
# -----------------------------------------------------------------------------

# The walk stops at registers, so the divided clocks start again behind the
# divider flops.
set visited {}
set pending [list [$block findNet ck_root]]
foreach domain {ctl dfi} {
    lappend pending [[[$block findInst u_clock_reset.u_${domain}_div_buf] findITerm Y] getNet]
}
set trunks 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1

    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            set leaf 1
        } elseif {[regexp {^(BUF|AO22|ICG)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
    lappend pending {*}$next
}

puts "clock trunks on M5 and M6 with the double rule: $trunks nets"
