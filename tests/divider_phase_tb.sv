// =============================================================================
// divider_phase_tb.sv  divider restart phase over sixteen resets
// =============================================================================

`timescale 1ns/1ps

module divider_phase_tb;

  `include "ddrc_signals.svh"

  ddrc dut (.*);

  localparam int  RUNS      = 16;
  localparam int  WINDOW    = 100;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // ck_root period in ns: the 3600 grade's unless +ck_period_ns= gives
  // another grade's.
  real ck_period = 0.55556;
  initial begin
    void'($value$plusargs("ck_period_ns=%f", ck_period));
    $display("clock ck_root period %0.5f ns", ck_period);
    ck_root = 1'b0;
    forever #(ck_period / 2.0) ck_root = ~ck_root;
  end

  initial apb_clk = 1'b0;
  always #5.0 apb_clk = ~apb_clk;

  // ---------------------------------------------------------------------------
  // Clock levels after each ck_root edge, counted from the last release
  // ---------------------------------------------------------------------------
  // The forwarded clocks are sampled 100 ps after each ck_root rise, when the
  // zero-delay netlist has settled. Index 0 holds the last edge before the
  // release.
  int   edge_count = 0;
  int   release_edge = 0;
  logic ctl_level [0:WINDOW];
  logic dfi_level [0:WINDOW];

  always @(posedge ck_root) begin
    edge_count = edge_count + 1;
    #0.1;
    if (edge_count - release_edge >= 0 && edge_count - release_edge <= WINDOW) begin
      ctl_level[edge_count - release_edge] = ctl_clk_out;
      dfi_level[edge_count - release_edge] = dfi_clk_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Restart edge of one release
  // ---------------------------------------------------------------------------
  // The restart is the last ctl_clk rise that follows two samples with the
  // clock low, which only a divider hold gives. From there ctl_clk must
  // toggle on every edge and dfi_clk rise with every second ctl_clk rise.
  int errors = 0;

  function automatic int restart_edge();
    int found;
    found = -1;
    for (int k = 2; k <= WINDOW; k++) begin
      if (ctl_level[k] === 1'b1 && ctl_level[k - 1] === 1'b0 && ctl_level[k - 2] === 1'b0) begin
        found = k;
      end
    end
    return found;
  endfunction

  function automatic int first_dfi_rise(int start);
    for (int k = (start > 1) ? start : 1; k <= WINDOW; k++) begin
      if (dfi_level[k] === 1'b1 && dfi_level[k - 1] === 1'b0) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int phase_errors(int start);
    int count;
    logic ctl_expected;
    logic dfi_expected;
    count = 0;
    for (int k = start; k <= WINDOW; k++) begin
      ctl_expected = ((k - start) % 2) == 0;
      dfi_expected = ((k - start) % 4) < 2;
      if (ctl_level[k] !== ctl_expected || dfi_level[k] !== dfi_expected) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sixteen resets
  // ---------------------------------------------------------------------------
  // Run 0 starts from unknown registers. Every later reset is asserted a
  // different number of edges after the previous one and at a different
  // phase, so the dividers are caught in every state. Every fourth reset is a
  // short pulse, released while the dividers still run.
  int restart [RUNS];
  int dfi_rise [RUNS];
  logic [1:0] state_at_assertion [RUNS];
  int release_offset_ps [RUNS];
  int low_edges [RUNS];
  int mismatches;

  initial begin
    for (int run = 0; run < RUNS; run++) begin
      low_edges[run]         = (run == 0) ? 60 : ((run % 4) == 3) ? 3 + run / 4 : 40 + 3 * run;
      release_offset_ps[run] = 5 + 33 * run;
    end

    drive_idle_inputs();
    state_at_assertion[0] = 2'bxx;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (low_edges[0]) @(posedge ck_root);

    for (int run = 0; run < RUNS; run++) begin
      @(posedge ck_root);
      #(release_offset_ps[run] / 1000.0);
      release_edge = edge_count;
      rst_n        = 1'b1;
      apb_presetn  = 1'b1;
      repeat (WINDOW + 1) @(posedge ck_root);
      #0.2;

      restart[run]  = restart_edge();
      dfi_rise[run] = first_dfi_rise(restart[run]);
      mismatches    = (restart[run] < 0) ? WINDOW : phase_errors(restart[run]);
      $display("release %2d  offset %3d ps  low %2d edges  clocks at assertion %b  ctl_clk restart edge %0d  dfi_clk first rise edge %0d  %0d samples off phase",
               run, release_offset_ps[run], low_edges[run], state_at_assertion[run], restart[run], dfi_rise[run], mismatches);
      if (restart[run] < 0 || mismatches != 0 || restart[run] != restart[0] || dfi_rise[run] != restart[run]) begin
        errors++;
      end

      if (run < RUNS - 1) begin
        repeat (7 + 5 * run) @(posedge ck_root);
        #(((3 + 17 * run) % 500) / 1000.0);
        rst_n = 1'b0;
        state_at_assertion[run + 1] = {ctl_clk_out, dfi_clk_out};
        repeat (low_edges[run + 1]) @(posedge ck_root);
      end
    end

    if (errors == 0) begin
      $display("CHECK-PHASE PASS %0d releases, ctl_clk and dfi_clk first rise together on ck_root edge %0d after each release",
               RUNS, restart[0]);
    end else begin
      $display("CHECK-PHASE FAIL %0d of %0d releases differ from the first or leave the phase", errors, RUNS);
      $error("divider phase check failed");
    end
    $finish;
  end

endmodule
