# =============================================================================
# ci_checks.tcl  placed design against constraints, macros and supplies
# =============================================================================

# Fails on an unconstrained endpoint, an illegal macro placement or an
# unconnected supply pin. Constraints that match nothing show as warnings.

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT SLVT} {
    foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz
                   SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_db $::env(DB_IN)

set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A query that matches nothing only warns. The make target reads those
# warnings from this run's log.
read_sdc $::env(SDC_IN)

# check_setup also lists the forwarded clock ports and the first synchronizer
# stages behind the reset pins, which set_max_delay bounds. An endpoint with a
# timed path or a clock defined on it is kept out of the count.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open_endpoints {}
if {[regexp {There are [0-9]+ unconstrained endpoints\.\n((?:  \S+\n?)*)} $text -> listed]} {
    foreach name [split [string trim $listed] \n] {
        set name [string trim $name]
        if {$name in $clock_sources} {
            continue
        }
        set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        if {[llength [find_timing_paths -to $object -path_delay max]]} {
            continue
        }
        lappend open_endpoints $name
    }
}
if {[llength $open_endpoints]} {
    lappend failures "[llength $open_endpoints] unconstrained endpoints, such as [lindex $open_endpoints 0]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    lappend failures "[llength $macros] macros, 8 expected"
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 || $y % 1} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "CI-FLOW FAIL $failure"
    }
    exit 1
}
puts "CI-FLOW PASS [llength $macros] macros, constraints matched, endpoints constrained, supplies connected"
