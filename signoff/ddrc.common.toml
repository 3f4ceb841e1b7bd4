# ==============================================================================
# ddrc.common.toml  sign-off settings shared by the releases and the grades
# ==============================================================================
#
# Macros, inserted scan, scan port budgets, crossings and structure
# allowances follow the implementation, which neither the crossbar ECO nor a
# speed grade changes. signoff/ddrc.toml, signoff/ddrc_eco_crossbar.toml and
# signoff/ddrc_3733.toml include them; each names the constraints of its own
# grade as its modes.

# The exception audit times each of the 2,048 ports alone, twice in each
# mode. On 98,000 cells it took 114 minutes in shift mode and 162 in
# functional mode, against a time-out of 60 minutes times the patience.
patience = 6

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------------------
# Scan, added by the layout flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Scan port budgets in functional mode
# ------------------------------------------------------------------------------

# The specification budgets the scan ports in shift mode only. In functional
# mode they keep the same 30% of the clock of their chain, so that no path
# from or to them is left untimed, but for scan_in[14] with 10%: it feeds the
# ck_root chain's first flop, on the sequencer's late clock (functional
# constraints, scan ports).
[[timing.port]]
name       = ["scan_in[14]"]
modes      = ["func"]
input_pct  = [0, 10]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
reason = "controller reset pin, asynchronous, enters a two-flop synchronizer on ck_root"

[[crossing]]
scheme = "synchroniser"
from   = ["apb_presetn"]
reason = "APB reset pin, asynchronous, enters a two-flop synchronizer on the APB clock"

# ------------------------------------------------------------------------------
# Controller reset state into the APB domain
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.domain_reset_q"]
reason = "the sequencer's reset state is a level that enters one two-flop synchronizer in the APB domain"

# ------------------------------------------------------------------------------
# APB configuration copy
# ------------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_apb.config_request_q", "u_apb.status_seen_q"]
gated_by = ["u_clock_reset.ctl_reset_q", "u_clock_reset.domain_reset_q"]
reason   = "configuration request and status seen toggles enter ctl_clk through two-flop synchronizers, which the ctl_clk domain reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_ack_q", "u_apb.status_toggle_q"]
reason = "configuration acknowledge and status toggles enter the APB domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.apb_timing", "u_apb.apb_mr*", "u_apb.apb_mrw_address", "u_apb.apb_mrw_data",
          "u_apb.apb_mrw_sequence", "u_apb.apb_zq_sequence", "u_apb.reload_copy_q"]
reason = "held by the APB side from the request toggle until the acknowledge returns, through an APB reset too, and copied only while the synchronized request differs from the acknowledge"

# ------------------------------------------------------------------------------
# Controller status copy
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_apb.status_snapshot_q"]
reason = "the snapshot is held until the APB side has seen its toggle, and taken only while the synchronized toggle differs from the seen bit"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dfi_cs_p1", "dfi_cs_p3"]
reason = "commands start only on phases 0 and 2, and the second phase of every command has CS low"

[[allow]]
what   = "unread_input"
names  = ["axi*_araddr[30]", "axi*_araddr[31]", "axi*_awaddr[30]", "axi*_awaddr[31]"]
reason = "address bits 31 and 30 are not decoded by the address map"

[[allow]]
what   = "unread_input"
names  = ["axi*_wlast"]
reason = "each port counts W beats from AWLEN, and WLAST is read only by a bench assertion"

# ------------------------------------------------------------------------------
# Throughput, row-hit writes
# ------------------------------------------------------------------------------

# The requirement's line every 8 ctl_clk cycles holds for row-hit reads and
# writes alike. The read goal stands in the locked limits, so the write goal
# is kept here, where every configuration includes it.
[[goal]]
figure = "bench_write_line_cycles"
max    = 8.0

# ------------------------------------------------------------------------------
# Throughput, row hits on every bank with refresh at the force level
# ------------------------------------------------------------------------------

# The bench's row_hits run keeps row hits on all eight banks, so refresh is
# postponed to the force level and every REFpb needs a forced close. The
# figures are the column commands at the DFI in the lowest of three windows of
# 4,096 ctl_clk cycles, for reads and for writes: one every four cycles.
[[goal]]
figure = "bench_row_hit_read_columns"
min    = 1024

[[goal]]
figure = "bench_row_hit_write_columns"
min    = 1024
