// =============================================================================
// bank_machine.sv  request queue, open row and timers of one bank
// =============================================================================

module bank_machine
  import ddrc_pkg::*;
#(
  parameter int BANK        = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  timing_t               timing,
  input  logic [STAMP_BITS-1:0] stamp_now,

  input  logic                  req_valid,
  input  line_req_t             req,
  output logic                  req_ready,

  input  logic                  refresh_force,
  input  logic                  refresh_hold,
  input  logic                  grant,
  input  issue_t                grant_cmd,

  output logic                  cand_ready,
  output issue_t                cand,
  output logic [STAMP_BITS-1:0] cand_stamp,
  output logic                  cand_aged,
  output logic                  cand_new,
  output logic                  cand_forced,
  output logic                  bank_closed,
  output logic                  bank_precharged,
  output logic                  queue_empty
);

  localparam int INDEX_BITS = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic                     write;
    logic                     masked;
    logic [ROW_BITS-1:0]      row;
    logic [LINE_COL_BITS-1:0] col;
    logic                     start_half;
    logic [LINE_ID_BITS-1:0]  line_id;
    logic [STAMP_BITS-1:0]    stamp;
    logic                     aged;
  } entry_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  entry_t                  entry_q [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0]   count_q;
  logic                    row_open_q;
  logic [ROW_BITS-1:0]     open_row_q;
  logic                    active_q;
  logic [INDEX_BITS-1:0]   active_index_q;
  logic                    shifted_q;

  logic [7:0]              act_wait_q;
  logic [7:0]              column_wait_q;
  logic [7:0]              pre_wait_q;
  logic [7:0]              mwr_wait_q;
  logic                    refresh_wait_q;

  issue_t                  cand_q;
  logic                    cand_ready_q;
  logic [STAMP_BITS-1:0]   cand_stamp_q;
  logic                    cand_aged_q;
  logic                    cand_new_q;
  logic [INDEX_BITS-1:0]   cand_index_q;
  logic                    cand_is_act_q;
  logic                    cand_is_pre_q;
  logic                    cand_is_column_q;
  logic                    cand_is_read_q;
  logic                    cand_is_mwr_q;
  logic                    cand_forced_q;
  logic                    bank_closed_q;
  logic                    bank_precharged_q;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic gate_enable;
  logic refresh_hit;
  logic timers_live;
  logic outputs_live;

  assign refresh_hit = grant_cmd.valid && (grant_cmd.kind == CMD_REFPB) && (grant_cmd.bank == BANK_BITS'(BANK));

  assign timers_live = (act_wait_q != '0) || (column_wait_q != '0) || (pre_wait_q != '0) || (mwr_wait_q != '0);

  assign outputs_live = cand_q.valid || cand_new_q || !bank_closed_q || shifted_q;

  assign gate_enable = reset || req_valid || grant || refresh_hit || (count_q != '0) || row_open_q || timers_live || outputs_live;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Own grant events
  // ---------------------------------------------------------------------------
  logic grant_act;
  logic grant_pre;
  logic grant_column;
  logic grant_read;
  logic grant_write;
  logic grant_mwr;
  logic retire;
  logic append;

  assign grant_act    = grant && cand_is_act_q;
  assign grant_pre    = grant && cand_is_pre_q;
  assign grant_column = grant && cand_is_column_q;
  assign grant_read   = grant_column && cand_is_read_q;
  assign grant_write  = grant_column && !cand_is_read_q;
  assign grant_mwr    = grant_column && cand_is_mwr_q;
  assign retire       = grant_column && cand_q.final_col;

  assign req_ready   = (count_q != COUNT_BITS'(QUEUE_DEPTH));
  assign append      = req_valid && req_ready;
  assign queue_empty = (count_q == '0);

  // ---------------------------------------------------------------------------
  // Age check
  // ---------------------------------------------------------------------------
  // Entries age in queue order, so the aged bits form a prefix and only the
  // first entry not yet aged needs a comparator.
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] check_select;
  logic [STAMP_BITS-1:0]  check_stamp;
  logic [STAMP_BITS-1:0]  check_age;
  logic                   check_over;

  always_comb begin
    check_stamp = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_valid[k] = (COUNT_BITS'(k) < count_q);
      if (k == 0) begin
        check_select[k] = entry_valid[k] && !entry_q[k].aged;
      end else begin
        check_select[k] = entry_valid[k] && !entry_q[k].aged && entry_q[k-1].aged;
      end
      check_stamp = check_stamp | ({STAMP_BITS{check_select[k]}} & entry_q[k].stamp);
    end
  end

  assign check_age  = stamp_now - check_stamp;
  assign check_over = (|check_select) && (check_age > STAMP_BITS'(timing.age_cap));

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------
  entry_t                entry_aged [QUEUE_DEPTH];
  entry_t                entry_d    [QUEUE_DEPTH];
  entry_t                new_entry;
  logic [COUNT_BITS-1:0] count_d;

  always_comb begin
    new_entry.write      = req.write;
    new_entry.masked     = req.masked;
    new_entry.row        = req.row;
    new_entry.col        = req.col;
    new_entry.start_half = req.start_half;
    new_entry.line_id    = req.line_id;
    new_entry.stamp      = stamp_now;
    new_entry.aged       = 1'b0;
  end

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_aged[k] = entry_q[k];
      if (check_select[k] && check_over) begin
        entry_aged[k].aged = 1'b1;
      end
    end

    // close the gap left by the retired entry
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (retire && (INDEX_BITS'(k) >= cand_index_q) && (k < QUEUE_DEPTH - 1)) begin
        entry_d[k] = entry_aged[k+1];
      end else begin
        entry_d[k] = entry_aged[k];
      end
    end

    // append at the tail
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (append && !retire && (COUNT_BITS'(k) == count_q)) begin
        entry_d[k] = new_entry;
      end
      if (append && retire && (COUNT_BITS'(k + 1) == count_q)) begin
        entry_d[k] = new_entry;
      end
    end
  end

  always_comb begin
    count_d = count_q;
    if (append && !retire) begin
      count_d = count_q + 1'b1;
    end
    if (retire && !append) begin
      count_d = count_q - 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_q[k] <= entry_d[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Open row, line in progress
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count_q        <= '0;
      row_open_q     <= 1'b0;
      active_q       <= 1'b0;
      active_index_q <= '0;
      shifted_q      <= 1'b0;
    end else begin
      count_q   <= count_d;
      shifted_q <= retire;
      if (grant_act) begin
        row_open_q <= 1'b1;
      end
      if (grant_pre) begin
        row_open_q <= 1'b0;
      end
      if (grant_column && !cand_q.final_col) begin
        active_q       <= 1'b1;
        active_index_q <= cand_index_q;
      end
      if (retire) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant_act) begin
      open_row_q <= cand_q.row;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank timers
  // ---------------------------------------------------------------------------
  // A timer holds the cycles still to wait after the next edge, so a command
  // issued in cycle c loads t - 1 and the command it guards may issue once the
  // timer reads zero.
  function automatic logic [7:0] load_value(input logic [7:0] cycles);
    return (cycles == '0) ? '0 : cycles - 1'b1;
  endfunction

  function automatic logic [7:0] count_down(input logic [7:0] value);
    return (value == '0) ? '0 : value - 1'b1;
  endfunction

  logic [7:0] pre_after_read;
  logic [7:0] pre_after_write;

  // the longer of the running wait and the new one
  assign pre_after_read  = (pre_wait_q > timing.t_rtp) ? count_down(pre_wait_q) : load_value(timing.t_rtp);
  assign pre_after_write = (pre_wait_q > timing.t_wtp) ? count_down(pre_wait_q) : load_value(timing.t_wtp);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      act_wait_q    <= '0;
      column_wait_q <= '0;
      pre_wait_q    <= '0;
      mwr_wait_q    <= '0;
    end else begin
      if (grant_pre) begin
        act_wait_q <= load_value(timing.t_rp);
      end else if (refresh_hit) begin
        act_wait_q <= load_value(timing.t_rfcpb);
      end else begin
        act_wait_q <= count_down(act_wait_q);
      end

      if (grant_act) begin
        column_wait_q <= load_value(timing.t_rcd);
      end else begin
        column_wait_q <= count_down(column_wait_q);
      end

      if (grant_act) begin
        pre_wait_q <= load_value(timing.t_ras);
      end else if (grant_read) begin
        pre_wait_q <= pre_after_read;
      end else if (grant_write) begin
        pre_wait_q <= pre_after_write;
      end else begin
        pre_wait_q <= count_down(pre_wait_q);
      end

      if (grant_mwr) begin
        mwr_wait_q <= load_value(timing.t_ccdmw);
      end else begin
        mwr_wait_q <= count_down(mwr_wait_q);
      end
    end
  end

  // act_wait_q holds tRFCpb rather than tRP
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      refresh_wait_q <= 1'b0;
    end else if (refresh_hit) begin
      refresh_wait_q <= 1'b1;
    end else if (grant_act || grant_pre) begin
      refresh_wait_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate for the next cycle
  // ---------------------------------------------------------------------------
  // The candidate is taken from the registered state alone. The command granted
  // in this cycle is not seen until the cycle after next; the arbiter masks this
  // candidate in the next cycle to cover the gap.
  logic [QUEUE_DEPTH-1:0] hit;
  logic                   any_hit;
  logic [INDEX_BITS-1:0]  first_hit;
  logic                   pick_valid;
  logic [INDEX_BITS-1:0]  pick_index;
  logic                   pick_column;
  logic                   pick_second;
  logic                   pick_pre;
  entry_t                 pick_entry;
  cmd_kind_t              pick_kind;
  logic                   pick_ready;
  issue_t                 cand_d;
  logic [STAMP_BITS-1:0]  cand_stamp_d;
  logic                   cand_new_d;

  always_comb begin
    any_hit   = 1'b0;
    first_hit = '0;
    for (int k = QUEUE_DEPTH - 1; k >= 0; k--) begin
      hit[k] = entry_valid[k] && row_open_q && (entry_q[k].row == open_row_q);
      if (hit[k]) begin
        any_hit   = 1'b1;
        first_hit = INDEX_BITS'(k);
      end
    end
  end

  // selection, kept one-hot for the entry mux
  logic [QUEUE_DEPTH-1:0] first_hit_select;
  logic [QUEUE_DEPTH-1:0] active_select;
  logic [QUEUE_DEPTH-1:0] pick_select;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      first_hit_select[k] = hit[k];
      for (int m = 0; m < k; m++) begin
        first_hit_select[k] = first_hit_select[k] && !hit[m];
      end
      active_select[k] = (INDEX_BITS'(k) == active_index_q);
    end
  end

  always_comb begin
    pick_valid  = 1'b0;
    pick_index  = '0;
    pick_select = '0;
    pick_column = 1'b0;
    pick_second = 1'b0;
    pick_pre    = 1'b0;
    if (active_q) begin
      pick_valid  = 1'b1;
      pick_index  = active_index_q;
      pick_select = active_select;
      pick_column = 1'b1;
      pick_second = 1'b1;
    end else if (refresh_force) begin
      pick_valid     = row_open_q;
      pick_select[0] = entry_valid[0];
      pick_pre       = 1'b1;
    end else if (entry_valid[0]) begin
      pick_valid     = 1'b1;
      pick_select[0] = 1'b1;
      if (!entry_q[0].aged && any_hit) begin
        pick_index  = first_hit;
        pick_select = first_hit_select;
      end
      pick_column = entry_q[0].aged ? hit[0] : any_hit;
      pick_pre    = row_open_q && !pick_column;
    end
  end

  always_comb begin
    pick_entry = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      pick_entry = pick_entry | ({$bits(entry_t){pick_select[k]}} & entry_q[k]);
    end
  end

  // kind and ready bit
  always_comb begin
    pick_kind  = CMD_NOP;
    pick_ready = 1'b0;
    if (pick_column) begin
      if (!pick_entry.write) begin
        pick_kind = CMD_RD;
      end else if (pick_entry.masked) begin
        pick_kind = CMD_MWR;
      end else begin
        pick_kind = CMD_WR;
      end
      pick_ready = (column_wait_q <= 8'd1) && (!(pick_entry.write && pick_entry.masked) || (mwr_wait_q <= 8'd1));
    end else if (pick_pre) begin
      pick_kind  = CMD_PRE;
      pick_ready = (pre_wait_q <= 8'd1);
    end else if (pick_valid) begin
      pick_kind  = CMD_ACT;
      pick_ready = (act_wait_q <= 8'd1);
    end
  end

  always_comb begin
    cand_d           = '0;
    cand_d.valid     = pick_valid;
    cand_d.kind      = pick_valid ? pick_kind : CMD_NOP;
    cand_d.bank      = BANK_BITS'(BANK);
    cand_d.row       = pick_entry.row;
    cand_d.col       = pick_entry.col;
    cand_d.half      = pick_entry.start_half ^ pick_second;
    cand_d.final_col = pick_second;
    cand_d.line_id   = pick_entry.line_id;
  end

  // An empty-queue PRE (refresh closing an idle bank) takes the current stamp,
  // so it ranks as the youngest of the forced candidates.
  assign cand_stamp_d = entry_valid[0] ? pick_entry.stamp : stamp_now;

  // The arbiter's older matrix is built from this cycle's stamps and kinds, so
  // a candidate that changes entry or class is held back one cycle.
  assign cand_new_d = pick_valid && (!cand_q.valid || (pick_index != cand_index_q) || shifted_q || (pick_column != cand_is_column_q) ||
                                     (refresh_force != cand_forced_q));

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cand_q            <= '0;
      cand_ready_q      <= 1'b0;
      cand_stamp_q      <= '0;
      cand_aged_q       <= 1'b0;
      cand_new_q        <= 1'b0;
      cand_index_q      <= '0;
      cand_is_act_q     <= 1'b0;
      cand_is_pre_q     <= 1'b0;
      cand_is_column_q  <= 1'b0;
      cand_is_read_q    <= 1'b0;
      cand_is_mwr_q     <= 1'b0;
      cand_forced_q     <= 1'b0;
      bank_closed_q     <= 1'b1;
      bank_precharged_q <= 1'b1;
    end else begin
      cand_q            <= cand_d;
      cand_ready_q      <= pick_valid && pick_ready && !refresh_hold;
      cand_stamp_q      <= cand_stamp_d;
      // A held candidate must not hold off the bus direction either, or the
      // due bank's last column command could wait on it for good.
      cand_aged_q       <= pick_valid && entry_valid[0] && pick_entry.aged && !refresh_hold;
      cand_new_q        <= cand_new_d;
      cand_index_q      <= pick_index;
      cand_is_act_q     <= pick_valid && !pick_column && !pick_pre;
      cand_is_pre_q     <= pick_valid && pick_pre;
      cand_is_column_q  <= pick_valid && pick_column;
      cand_is_read_q    <= !pick_entry.write;
      cand_is_mwr_q     <= pick_entry.write && pick_entry.masked;
      // Under refresh force the bank's last column command ranks first among
      // the column commands and its PRE first among the row commands, since
      // the other banks' traffic would otherwise hold off the close.
      cand_forced_q     <= pick_valid && refresh_force;
      // REFpb may follow in the cycle after next: no open row and tRP or
      // tRFCpb run out by then, and no ACT granted now.
      bank_closed_q     <= !row_open_q && (act_wait_q <= 8'd2) && !grant_act;
      // An MRW waits for the precharge but not for tRFCpb
      bank_precharged_q <= !row_open_q && ((act_wait_q <= 8'd2) || refresh_wait_q) && !grant_act;
    end
  end

  assign cand_ready      = cand_ready_q;
  assign cand            = cand_q;
  assign cand_stamp      = cand_stamp_q;
  assign cand_aged       = cand_aged_q;
  assign cand_new        = cand_new_q;
  assign cand_forced     = cand_forced_q;
  assign bank_closed     = bank_closed_q;
  assign bank_precharged = bank_precharged_q;

endmodule
