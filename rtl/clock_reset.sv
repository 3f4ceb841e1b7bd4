// =============================================================================
// clock_reset.sv  clock dividers, test bypass and reset sequencer
// =============================================================================

module clock_reset (
  input  logic ck_root,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_presetn,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_clk_lower_banks,
  output logic ctl_clk_upper_banks,
  output logic dfi_clk,
  output logic apb_clk_int,
  output logic ctl_clk_out,
  output logic dfi_clk_out,
  output logic ctl_reset,
  output logic dfi_reset,
  output logic apb_reset,
  output logic controller_reset
);

  localparam int DRAIN_EDGES   = 32;
  localparam int RELEASE_BITS  = 5;

  // ---------------------------------------------------------------------------
  // Controller reset synchronizer
  // ---------------------------------------------------------------------------
  logic rst_n_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk   (ck_root),
    .reset (1'b0),
    .d     (rst_n),
    .q     (rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Reset sequencer
  // ---------------------------------------------------------------------------
  // The drain delay is a shift line rather than a counter because a counter
  // never leaves X in a four-state power-up, while the line is filled from the
  // synchronized rst_n alone, and its last stage is the divider hold.
  //
  // The last two stages are cleared while the synchronized rst_n is low, so
  // the dividers run for the whole reset even when the line powers up full.
  // The hold then comes only from ones that a reset shifted in, and it still
  // ends 33 edges after the synchronized release. The gate feeds
  // drain_line[31], on the same delayed branch as the synchronizer, so the
  // path into the last stage at the head of the tree is unchanged.
  logic [DRAIN_EDGES:0]    drain_line;
  logic                    divider_hold;
  logic                    sequence_active;
  logic [RELEASE_BITS-1:0] release_count;
  logic                    release_done;
  logic                    domain_reset_q;

  always_ff @(posedge ck_root) begin
    drain_line[DRAIN_EDGES-2:0] <= {drain_line[DRAIN_EDGES-3:0], ~rst_n_sync};
    drain_line[DRAIN_EDGES-1]   <= drain_line[DRAIN_EDGES-2] & rst_n_sync;
    drain_line[DRAIN_EDGES]     <= drain_line[DRAIN_EDGES-1];
  end

  assign divider_hold    = drain_line[DRAIN_EDGES];
  assign sequence_active = ~rst_n_sync | (|drain_line);
  assign release_done    = &release_count;

  always_ff @(posedge ck_root) begin
    if (sequence_active) begin
      release_count <= '0;
    end else if (!release_done) begin
      release_count <= release_count + 1'b1;
    end
  end

  // Shift mode skips the drain and release counts so that scan capture sees
  // the domain resets one edge behind the synchronized rst_n.
  always_ff @(posedge ck_root) begin
    if (test_mode) begin
      domain_reset_q <= ~rst_n_sync;
    end else begin
      domain_reset_q <= sequence_active | ~release_done;
    end
  end

  assign controller_reset = domain_reset_q;

  // ---------------------------------------------------------------------------
  // Dividers
  // ---------------------------------------------------------------------------
  // Each divider flop holds the complement of its clock, so the buffer is fed
  // from the QN pin of the scan flop, which has no Q, with no inverter between.
  // Holding both flops at 1 stops the clocks low.
  logic ctl_div_q;
  logic dfi_div_q;

  always_ff @(posedge ck_root) begin
    if (divider_hold) begin
      ctl_div_q <= 1'b1;
      dfi_div_q <= 1'b1;
    end else begin
      ctl_div_q <= ~ctl_div_q;
      dfi_div_q <= dfi_div_q ^ ctl_div_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Generated clock roots and test bypass
  // ---------------------------------------------------------------------------
  // The generated clocks are defined on the buffer outputs. Each mux is one
  // AND-OR cell with a static select, because the kit has no clock mux.
  // ctl_clk has three muxes, one for the ungated tree and the buffer gates and
  // one for each half of the bank machine gates, to keep the mux slew low.
  logic ctl_div_clk;
  logic dfi_div_clk;
  logic functional_mode;

  BUFx4_ASAP7_75t_R u_ctl_div_buf (
    .Y (ctl_div_clk),
    .A (~ctl_div_q)
  );

  BUFx4_ASAP7_75t_R u_dfi_div_buf (
    .Y (dfi_div_clk),
    .A (~dfi_div_q)
  );

  assign functional_mode = ~test_mode;

  AO22x2_ASAP7_75t_R u_ctl_clk_mux (
    .Y  (ctl_clk),
    .A1 (ck_root),
    .A2 (test_mode),
    .B1 (ctl_div_clk),
    .B2 (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_ctl_clk_lower_mux (
    .Y  (ctl_clk_lower_banks),
    .A1 (ck_root),
    .A2 (test_mode),
    .B1 (ctl_div_clk),
    .B2 (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_ctl_clk_upper_mux (
    .Y  (ctl_clk_upper_banks),
    .A1 (ck_root),
    .A2 (test_mode),
    .B1 (ctl_div_clk),
    .B2 (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_dfi_clk_mux (
    .Y  (dfi_clk),
    .A1 (ck_root),
    .A2 (test_mode),
    .B1 (dfi_div_clk),
    .B2 (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_apb_clk_mux (
    .Y  (apb_clk_int),
    .A1 (ck_root),
    .A2 (test_mode),
    .B1 (apb_clk),
    .B2 (functional_mode)
  );

  assign ctl_clk_out = ctl_clk;
  assign dfi_clk_out = dfi_clk;

  // ---------------------------------------------------------------------------
  // Domain reset retiming
  // ---------------------------------------------------------------------------
  // Each domain takes its reset from its own retiming flop only, so the
  // sequencer flop on ck_root drives two flops and not the whole domain,
  // whose clock arrives some 400 ps later. The dividers run while rst_n is
  // low, which carries the reset into both retiming flops. Release falls on
  // the dfi_clk edge that starts an even cycle.
  logic ctl_reset_q;
  logic dfi_reset_q;

  always_ff @(posedge ctl_clk) begin
    ctl_reset_q <= domain_reset_q;
  end

  always_ff @(posedge dfi_clk) begin
    dfi_reset_q <= domain_reset_q;
  end

  assign ctl_reset = ctl_reset_q;
  assign dfi_reset = dfi_reset_q;

  // ---------------------------------------------------------------------------
  // APB reset synchronizer
  // ---------------------------------------------------------------------------
  logic apb_presetn_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_apb_rst_sync (
    .clk   (apb_clk_int),
    .reset (1'b0),
    .d     (apb_presetn),
    .q     (apb_presetn_sync)
  );

  assign apb_reset = ~apb_presetn_sync;

endmodule
