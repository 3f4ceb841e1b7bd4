# =============================================================================
# synth.tcl  gatesyn synthesis of the ddrc block
# =============================================================================

# Environment: RTL_FILES, QUEUE_DEPTH, SDC_FILE, NETLIST, REPORTS, NUM_CORES,
# STAGES (optional folder for eqcheck hints)

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries, SS corner
# -----------------------------------------------------------------------------

# RVT comes first, so it sets the units and gives the flops. SLVT is offered
# for the combinational paths, and the macros' typical views come last.
foreach vt {RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Platform exclusions, then every flop without a scan twin (DFFHQx4 has Q,
# SDFH only QN), asynchronous flops, latches and the scan flops themselves,
# which the layout flow swaps in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Registers keep their names and count, so the sign-off RTL comparison can
# pair them. This costs about 5% in cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top ddrc -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH) {*}$::env(RTL_FILES)
link_design ddrc

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

if {[info exists ::env(STAGES)] && $::env(STAGES) ne ""} {
    synthesize -effort medium -stages $::env(STAGES)
} else {
    synthesize -effort medium
}

write_verilog -noattr $::env(NETLIST)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                    > $::env(REPORTS)/synth_results.txt
report_cell_usage                 > $::env(REPORTS)/synth_cells.txt
report_design_area                > $::env(REPORTS)/synth_area.txt
report_estimate -path_count 20    > $::env(REPORTS)/synth_estimate.txt
report_checks -path_count 20      > $::env(REPORTS)/synth_checks.txt
