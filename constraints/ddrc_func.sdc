# =============================================================================
# ddrc_func.sdc  functional mode constraints
# =============================================================================

# Units are ps and fF, as the ASAP7 libraries give them.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set ck_root_period 555.556
set ctl_period     1111.111
set apb_bound      1111.0
set dfi_period     2222.222
set apb_period     10000.0

create_clock -name ck_root -period $ck_root_period [get_ports ck_root]

# The divided clocks are defined on the clock buffer after each divider flop.
# The tree builder stops on a generated clock placed on a register output.
create_generated_clock -name ctl_clk -source [get_ports ck_root] -edges {1 3 5} \
    [get_pins u_clock_reset.u_ctl_div_buf/Y]
create_generated_clock -name dfi_clk -source [get_ports ck_root] -edges {1 5 9} \
    [get_pins u_clock_reset.u_dfi_div_buf/Y]

create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Forwarded clocks
create_generated_clock -name ctl_clk_out -source [get_pins u_clock_reset.u_ctl_div_buf/Y] \
    -master_clock ctl_clk -divide_by 1 [get_ports ctl_clk_out]
create_generated_clock -name dfi_clk_out -source [get_pins u_clock_reset.u_dfi_div_buf/Y] \
    -master_clock dfi_clk -divide_by 1 [get_ports dfi_clk_out]

# Uncertainty: setup 3% of each period, hold 10 ps
set_clock_uncertainty -setup [expr {0.03 * $ck_root_period}] [get_clocks ck_root]
set_clock_uncertainty -setup [expr {0.03 * $ctl_period}]     [get_clocks {ctl_clk ctl_clk_out}]
set_clock_uncertainty -setup [expr {0.03 * $dfi_period}]     [get_clocks {dfi_clk dfi_clk_out}]
set_clock_uncertainty -setup [expr {0.03 * $apb_period}]     [get_clocks apb_clk]
set_clock_uncertainty -hold  10.0                             [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: dividers drive the domains, scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input"  axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set dfi_inputs  [get_ports {dfi_rddata_w* dfi_rddata_valid_w* dfi_init_complete}]
set dfi_outputs [get_ports {dfi_cs_p* dfi_address_p* dfi_cke_p* dfi_reset_n dfi_wrdata_* dfi_rddata_en_p* dfi_init_start}]
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5.0  [all_outputs]
set_load 10.0 $axi_outputs
set_load 4.0  [get_ports dfi_*]

# -----------------------------------------------------------------------------
# AXI ports, ctl_clk
# -----------------------------------------------------------------------------

set ctl_reference [at_mean_arrival ctl_clk]
set_input_delay  {*}$ctl_reference -max 500.0 $axi_inputs
set_input_delay  {*}$ctl_reference -min 0.0   $axi_inputs
set_output_delay {*}$ctl_reference -max 530.0 $axi_outputs
set_output_delay {*}$ctl_reference -min 0.0   $axi_outputs

# -----------------------------------------------------------------------------
# DFI ports, dfi_clk
# -----------------------------------------------------------------------------

set dfi_reference [at_mean_arrival dfi_clk]
set_input_delay  {*}$dfi_reference -max 780.0 $dfi_inputs
set_input_delay  {*}$dfi_reference -min 0.0   $dfi_inputs
set_output_delay {*}$dfi_reference -max 890.0 $dfi_outputs
set_output_delay {*}$dfi_reference -min 0.0   $dfi_outputs

# -----------------------------------------------------------------------------
# APB ports, apb_clk
# -----------------------------------------------------------------------------

set apb_reference [at_mean_arrival apb_clk]
set_input_delay  {*}$apb_reference -max 5000.0 $apb_inputs
set_input_delay  {*}$apb_reference -min 0.0    $apb_inputs
set_output_delay {*}$apb_reference -max 5000.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0    $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports, by the clock of their chain
# -----------------------------------------------------------------------------

# Scan ports carry no data in this mode. Each keeps a budget of 30% of its
# chain's clock period so that no path from or to them is left untimed. The
# layout flow puts chain 0 on apb_clk, chain 14 on ck_root, chain 15 on
# dfi_clk and chains 1 to 13 on ctl_clk.
set ck_root_reference [at_mean_arrival ck_root]
foreach {chains reference period} [list \
        {0}       $apb_reference     $apb_period \
        {1 2 3 4 5 6 7 8 9 10 11 12 13} $ctl_reference $ctl_period \
        {14}      $ck_root_reference $ck_root_period \
        {15}      $dfi_reference     $dfi_period] {
    set scan_inputs  [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
    set scan_outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
    set_input_delay  {*}$reference -max [expr {0.3 * $period}] $scan_inputs
    set_input_delay  {*}$reference -min 0.0 $scan_inputs
    set_output_delay {*}$reference -max [expr {0.3 * $period}] $scan_outputs
    set_output_delay {*}$reference -min 0.0 $scan_outputs
}

# The ck_root chain starts on a sequencer flop, whose clock arrives about
# 100 ps after the mean at FF. Its shift-mode hold padding then costs the
# same path's functional setup at the ck_root period, so scan_in[14] keeps
# only 10% of that period here.
set_input_delay {*}$ck_root_reference -max [expr {0.1 * $ck_root_period}] [get_ports {scan_in[14]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Both resets are synchronized inside the block. The bound keeps each pin's
# wire to its first synchronizer stage within one ck_root or ctl_clk period.
set_max_delay $ck_root_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_bound -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# -----------------------------------------------------------------------------
# APB crossings
# -----------------------------------------------------------------------------

# apb_clk is asynchronous to the controller clocks. Every crossing goes through
# a synchronizer or a held word qualified by one, so each path is bounded to
# one ctl_clk period (rounded down to 1111 ps) and has no hold check.
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ctl_clk]
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks apb_clk]

# The controller reset state leaves the ck_root sequencer and enters an APB
# synchronizer, with the same bound.
set_max_delay $apb_bound -ignore_clock_latency -from [get_clocks ck_root] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks ck_root] -to [get_clocks apb_clk]
