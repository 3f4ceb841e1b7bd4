// =============================================================================
// xstate_tb.sv  control outputs in reset from unknown registers
// =============================================================================

`timescale 1ns/1ps

module xstate_tb;

  `include "ddrc_signals.svh"

  ddrc dut (.*);

  localparam real APB_PERIOD = 10.0;
  localparam int  FILL_EDGES = 48;
  localparam int  HIGH_EDGES = 2;
  localparam int  LOW_EDGES  = 400;
  localparam int  RUN_EDGES  = 2000;

  // Every AXI ready and valid and the DFI control outputs must be 0 from the
  // 32nd ck_root edge after rst_n falls until it rises again.
  localparam int  ZERO_FROM  = 32;

  // The divided clocks stand still until 36 ck_root edges after rst_n rises,
  // and the domain resets end 32 edges after that. Outputs are judged from
  // edge 72, when every domain has been through its own reset.
  localparam int  JUDGE_FROM = 72;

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
  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  int    unknown_samples [string];
  int    judged_samples = 0;
  int    failed_samples = 0;
  int    last_unknown_edge = -1;
  bit    any_unknown;

  `define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) begin \
      any_unknown = 1'b1; \
      if (judging) begin \
        if (!unknown_samples.exists(`"signal`")) unknown_samples[`"signal`"] = 0; \
        unknown_samples[`"signal`"]++; \
      end \
    end

  `define CHECK_AXI_PORT(n) \
    `CHECK_KNOWN(axi``n``_awready) \
    `CHECK_KNOWN(axi``n``_wready) \
    `CHECK_KNOWN(axi``n``_bid) \
    `CHECK_KNOWN(axi``n``_bresp) \
    `CHECK_KNOWN(axi``n``_bvalid) \
    `CHECK_KNOWN(axi``n``_arready) \
    `CHECK_KNOWN(axi``n``_rid) \
    `CHECK_KNOWN(axi``n``_rresp) \
    `CHECK_KNOWN(axi``n``_rlast) \
    `CHECK_KNOWN(axi``n``_rvalid)

  int zero_failures [string];
  int zero_samples = 0;
  int zero_failed = 0;
  bit any_high;

  `define CHECK_ZERO(signal) \
    if (signal !== 1'b0) begin \
      any_high = 1'b1; \
      if (judging) begin \
        if (!zero_failures.exists(`"signal`")) zero_failures[`"signal`"] = 0; \
        zero_failures[`"signal`"]++; \
      end \
    end

  `define CHECK_AXI_ZERO(n) \
    `CHECK_ZERO(axi``n``_awready) \
    `CHECK_ZERO(axi``n``_wready) \
    `CHECK_ZERO(axi``n``_bvalid) \
    `CHECK_ZERO(axi``n``_arready) \
    `CHECK_ZERO(axi``n``_rvalid)

  `define CHECK_DFI_ZERO(n) \
    `CHECK_ZERO(dfi_cs_p``n) \
    `CHECK_ZERO(dfi_cke_p``n) \
    `CHECK_ZERO(dfi_wrdata_en_p``n) \
    `CHECK_ZERO(dfi_rddata_en_p``n)

  task automatic check_reset_outputs(bit judging);
    any_high = 1'b0;
    `CHECK_AXI_ZERO(0)
    `CHECK_AXI_ZERO(1)
    `CHECK_AXI_ZERO(2)
    `CHECK_AXI_ZERO(3)
    `CHECK_DFI_ZERO(0)
    `CHECK_DFI_ZERO(1)
    `CHECK_DFI_ZERO(2)
    `CHECK_DFI_ZERO(3)
    `CHECK_ZERO(dfi_reset_n)
    `CHECK_ZERO(dfi_init_start)
    if (judging) begin
      zero_samples++;
      if (any_high) zero_failed++;
    end
  endtask

  task automatic check_outputs(bit judging);
    any_unknown = 1'b0;
    `CHECK_AXI_PORT(0)
    `CHECK_AXI_PORT(1)
    `CHECK_AXI_PORT(2)
    `CHECK_AXI_PORT(3)
    `CHECK_KNOWN(ctl_clk_out)
    `CHECK_KNOWN(dfi_clk_out)
    `CHECK_KNOWN(dfi_cs_p0)
    `CHECK_KNOWN(dfi_cs_p1)
    `CHECK_KNOWN(dfi_cs_p2)
    `CHECK_KNOWN(dfi_cs_p3)
    `CHECK_KNOWN(dfi_cke_p0)
    `CHECK_KNOWN(dfi_cke_p1)
    `CHECK_KNOWN(dfi_cke_p2)
    `CHECK_KNOWN(dfi_cke_p3)
    `CHECK_KNOWN(dfi_reset_n)
    `CHECK_KNOWN(dfi_wrdata_en_p0)
    `CHECK_KNOWN(dfi_wrdata_en_p1)
    `CHECK_KNOWN(dfi_wrdata_en_p2)
    `CHECK_KNOWN(dfi_wrdata_en_p3)
    `CHECK_KNOWN(dfi_rddata_en_p0)
    `CHECK_KNOWN(dfi_rddata_en_p1)
    `CHECK_KNOWN(dfi_rddata_en_p2)
    `CHECK_KNOWN(dfi_rddata_en_p3)
    `CHECK_KNOWN(dfi_init_start)
    `CHECK_KNOWN(apb_pready)
    `CHECK_KNOWN(apb_pslverr)
    if (judging) begin
      judged_samples++;
      if (any_unknown) failed_samples++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // PHY answer and one APB read
  // ---------------------------------------------------------------------------
  // The PHY reports its initialization done 20 dfi_clk cycles after the
  // request, so dfi_init_start falls inside the run.
  int init_wait = 0;

  always @(posedge dfi_clk_out) begin
    if (dfi_init_start === 1'b1 && init_wait < 20) begin
      init_wait <= init_wait + 1;
    end
    dfi_init_complete <= (init_wait >= 20);
  end

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Reset from unknown registers, assertion with a full drain line, then an
  // idle run
  // ---------------------------------------------------------------------------
  // The first low period fills the drain line. Two edges high then leave it
  // full but for its first two stages, so the assertion meets the line much
  // as a power-up biased to 1 would, with every domain still unknown. The
  // high edges also set the dividers through their hold, because a divider
  // that runs from an unknown state stays unknown in a four-state simulation.
  int edge_index;
  int apb_reads = 0;
  int last_high_edge = 0;
  int ctl_rises = 0;
  int dfi_rises = 0;
  bit counting = 0;

  always @(posedge ctl_clk_out) if (counting) ctl_rises++;
  always @(posedge dfi_clk_out) if (counting) dfi_rises++;

  initial begin
    drive_idle_inputs();
    rst_n       = 1'bx;
    apb_presetn = 1'bx;
    #1.0;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (FILL_EDGES) @(posedge ck_root);
    #0.1;
    rst_n       = 1'b1;
    repeat (HIGH_EDGES) @(posedge ck_root);
    #0.1;
    rst_n       = 1'b0;
    counting    = 1'b1;

    for (edge_index = 1; edge_index <= LOW_EDGES; edge_index++) begin
      @(negedge ck_root);
      check_reset_outputs(edge_index >= ZERO_FROM);
      if (any_high) last_high_edge = edge_index;
    end

    @(posedge ck_root);
    #0.1;
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    counting    = 1'b0;

    fork
      begin
        repeat (40) @(posedge apb_clk);
        apb_read(12'h000);
        apb_reads++;
      end
      begin
        for (edge_index = 1; edge_index <= JUDGE_FROM + RUN_EDGES; edge_index++) begin
          @(negedge ck_root);
          check_outputs(edge_index >= JUDGE_FROM);
          if (any_unknown) last_unknown_edge = edge_index;
        end
      end
    join_any
    wait fork;

    foreach (zero_failures[name]) begin
      $display("control %s not 0 in %0d of %0d samples from edge %0d after the assertion",
               name, zero_failures[name], zero_samples, ZERO_FROM);
    end
    $display("clock ctl_clk_out rose %0d times and dfi_clk_out %0d times while rst_n was low", ctl_rises, dfi_rises);
    $display("control outputs last not 0 on ck_root edge %0d after the assertion", last_high_edge);
    foreach (unknown_samples[name]) begin
      $display("unknown %s in %0d of %0d samples", name, unknown_samples[name], judged_samples);
    end
    $display("control outputs last unknown on ck_root edge %0d after the release", last_unknown_edge);
    $display("PHY initialization handshake %s, %0d APB read done",
             (init_wait >= 20 && dfi_init_start === 1'b0) ? "done" : "not done", apb_reads);
    if (zero_samples == LOW_EDGES - ZERO_FROM + 1 && zero_failed == 0 &&
        judged_samples == RUN_EDGES + 1 && failed_samples == 0) begin
      $display("CHECK-XSTATE PASS control outputs 0 on ck_root edges %0d to %0d after the assertion, every control output known on edges %0d to %0d after the release",
               ZERO_FROM, LOW_EDGES, JUDGE_FROM, JUDGE_FROM + RUN_EDGES);
    end else begin
      $display("CHECK-XSTATE FAIL %0d of %0d samples from edge %0d after the assertion hold a control output not 0, %0d of %0d from edge %0d after the release an unknown one",
               zero_failed, zero_samples, ZERO_FROM, failed_samples, judged_samples, JUDGE_FROM);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
