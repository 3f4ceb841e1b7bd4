# =============================================================================
# scan_stitch.tcl  scan chains stitched by location
# =============================================================================

# Sixteen chains, each within one clock domain, ordered by place after the
# first global placement. Each chain runs scan_in[k] -> SI ... QN -> SI ...
# QN -> scan_out[k], so data inverts at every flop.

set block [ord::get_db_block]
set chains 16

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

# A flop's domain is the clock source that its CLK net leads back to,
# through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set name [$driver getName]
        # The gate groups of ctl_clk have muxes of their own.
        if {[regexp {^u_clock_reset\.u_([a-z]+_clk)(_[a-z]+)?_mux$} $name match root]} {
            return $root
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 920 "no clock root for [$inst getName]"
    }
    dict lappend flops $root $inst
}

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------

# Every domain gets one chain, and the rest go to the domains by flop count.
set total 0
dict for {root members} $flops {
    incr total [llength $members]
}
set spare [expr {$chains - [dict size $flops]}]
set share {}
dict for {root members} $flops {
    dict set share $root [expr {1 + int(floor($spare * [llength $members] / double($total)))}]
}
set given [tcl::mathop::+ {*}[dict values $share]]
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
    [concat {*}[lmap {root members} $flops {list $root [llength $members]}]]] 0]
dict incr share $largest [expr {$chains - $given}]

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# A domain's flops are cut into columns by x, one per chain, and each column
# is walked by y. A synchronizer's first stage is always followed at once by
# its second stage, so no chain ends on it and it feeds nothing else.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc is_first_stage {inst} {
    string match *stage1_q* [$inst getName]
}

proc second_stage {block inst} {
    set name [string map {stage1_q stage2_q} [$inst getName]]
    return [$block findInst $name]
}

# The two divider flops and the last drain stage are clocked at the head of
# the ck_root tree, about 300 ps before the port budgets' reference, so
# none of them may start or end a chain. Where one does, the nearest other
# flop of the chain (with its second stage, if it is a synchronizer's first
# stage) takes the end. Chains with no such flop at an end keep their order.
proc is_head {inst} {
    set name [$inst getName]
    expr {[string match {u_clock_reset.ctl_div_q*} $name] || [string match {u_clock_reset.dfi_div_q*} $name]
          || [string match {u_clock_reset.drain_line\[32\]*} $name]}
}

proc keep_heads_inside {chain} {
    set k 0
    while {$k < [llength $chain] && [is_head [lindex $chain $k]]} {
        incr k
    }
    if {$k > 0 && $k < [llength $chain]} {
        set last [expr {[is_first_stage [lindex $chain $k]] ? $k + 1 : $k}]
        set chain [concat [lrange $chain $k $last] [lrange $chain 0 [expr {$k - 1}]] \
                          [lrange $chain [expr {$last + 1}] end]]
    }
    set k [expr {[llength $chain] - 1}]
    while {$k >= 0 && ([is_head [lindex $chain $k]] || [is_first_stage [lindex $chain $k]])} {
        incr k -1
    }
    if {$k >= 0 && $k < [llength $chain] - 1} {
        set first $k
        if {$k > 0 && [is_first_stage [lindex $chain [expr {$k - 1}]]]} {
            set first [expr {$k - 1}]
        }
        set chain [concat [lrange $chain 0 [expr {$first - 1}]] [lrange $chain [expr {$k + 1}] end] \
                          [lrange $chain $first $k]]
    }
    return $chain
}

set chain_lists {}
dict for {root members} $flops {
    set count [dict get $share $root]
    set placed {}
    set seconds {}
    foreach inst $members {
        if {[is_first_stage $inst]} {
            set second [second_stage $block $inst]
            if {$second eq "NULL"} {
                utl::error FLW 921 "no second stage for [$inst getName]"
            }
            lappend seconds [$second getName]
        }
    }
    foreach inst $members {
        if {[$inst getName] in $seconds} {
            continue
        }
        lappend placed [list $inst {*}[location $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set size [expr {int(ceil([llength $placed] / double($count)))}]
    for {set column 0} {$column < $count} {incr column} {
        set slice [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        if {$column % 2} {
            set slice [lsort -integer -decreasing -index 2 $slice]
        } else {
            set slice [lsort -integer -index 2 $slice]
        }
        set chain {}
        foreach entry $slice {
            set inst [lindex $entry 0]
            lappend chain $inst
            if {[is_first_stage $inst]} {
                lappend chain [second_stage $block $inst]
            }
        }
        lappend chain_lists [list $root [keep_heads_inside $chain]]
    }
}

if {[llength $chain_lists] != $chains} {
    utl::error FLW 922 "[llength $chain_lists] chains built, $chains wanted"
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 923 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chain_lists {
    lassign $entry root chain
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The output port was tied low in RTL; it now takes the last flop.
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    puts $report "chain $index $root [llength $chain] [join [lmap inst $chain {$inst getName}] { }]"
    puts [format "scan chain %2d  %-8s %5d flops" $index $root [llength $chain]]
    incr index
}
close $report
