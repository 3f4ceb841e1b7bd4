# =============================================================================
# ddrc_shift.sdc  scan shift mode constraints
# =============================================================================

# Units are ps and fF. In shift mode test_mode bypasses both dividers and the
# APB clock mux, so every scan flop shifts on ck_root.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set shift_period 5000.0

create_clock -name ck_root -period $shift_period [get_ports ck_root]

# Forwarded clocks
create_generated_clock -name ctl_clk_out -source [get_ports ck_root] -divide_by 1 [get_ports ctl_clk_out]
create_generated_clock -name dfi_clk_out -source [get_ports ck_root] -divide_by 1 [get_ports dfi_clk_out]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold  10.0                           [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift mode: divider bypass and APB clock mux select ck_root, chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

set reset_inputs [get_ports {rst_n apb_presetn}]
set data_inputs  [get_ports -filter "direction == input" axi*]
set data_outputs [get_ports -filter "direction == output" axi*]
lappend data_inputs  {*}[get_ports {dfi_rddata_w* dfi_rddata_valid_w* dfi_init_complete}]
lappend data_outputs {*}[get_ports {dfi_cs_p* dfi_address_p* dfi_cke_p* dfi_reset_n dfi_wrdata_* dfi_rddata_en_p* dfi_init_start}]
lappend data_inputs  {*}[get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
lappend data_outputs {*}[get_ports {apb_prdata* apb_pready apb_pslverr}]
lappend data_inputs  {*}[get_ports scan_in*]
lappend data_outputs {*}[get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5.0  [all_outputs]
set_load 10.0 [get_ports -filter "direction == output" axi*]

# -----------------------------------------------------------------------------
# Ports, ck_root
# -----------------------------------------------------------------------------

# Every data port, scan ports included, has 30% of the shift period outside.
set shift_reference [at_mean_arrival ck_root]
set_input_delay  {*}$shift_reference -max [expr {0.3 * $shift_period}] $data_inputs
set_input_delay  {*}$shift_reference -min 0.0 $data_inputs
set_output_delay {*}$shift_reference -max [expr {0.3 * $shift_period}] $data_outputs
set_output_delay {*}$shift_reference -min 0.0 $data_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Both resets are synchronized inside the block, and in shift mode both
# synchronizers run on ck_root. The bound keeps each pin's wire short.
set_max_delay 1111.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
