// =============================================================================
// command_arbiter.sv  channel timers and oldest-first command pick
// =============================================================================

module command_arbiter
  import ddrc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  timing_t                               timing,
  input  logic                                  device_ready,

  input  logic [CANDIDATES-1:0]                 cand_ready,
  input  issue_t [CANDIDATES-1:0]               cand,
  input  logic [CANDIDATES-1:0][STAMP_BITS-1:0] cand_stamp,
  input  logic [CANDIDATES-1:0]                 cand_aged,
  input  logic [CANDIDATES-1:0]                 cand_new,
  input  logic [CANDIDATES-1:0]                 cand_forced,
  input  logic                                  cand_urgent,

  output logic [CANDIDATES-1:0]                 grant,
  output issue_t                                grant_cmd,
  output issue_t                                issue_q,
  output logic                                  slot_phase,
  output logic [STAMP_BITS-1:0]                 stamp_now
);

  localparam int REFRESH = BANKS;

  // ---------------------------------------------------------------------------
  // Timer helpers
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] load_value(input logic [7:0] cycles);
    return (cycles == '0) ? '0 : cycles - 1'b1;
  endfunction

  function automatic logic [7:0] count_down(input logic [7:0] value);
    return (value == '0) ? '0 : value - 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic                  even_q;
  logic [STAMP_BITS-1:0] stamp_q;
  logic                  write_direction_q;
  logic [7:0]            direction_hold_q;

  logic [7:0]            rrd_wait_q;
  logic [7:0]            faw_wait_q [4];
  logic [1:0]            faw_pointer_q;
  logic [7:0]            ccd_wait_q;
  logic [7:0]            wtr_wait_q;
  logic [7:0]            rtw_wait_q;
  logic [7:0]            ppd_wait_q;
  logic [7:0]            pbr_wait_q;
  logic [7:0]            mrw_wait_q;
  logic [7:0]            zqlat_wait_q;

  logic                  allow_act_q;
  logic                  allow_pre_q;
  logic                  allow_read_q;
  logic                  allow_write_q;
  logic                  allow_refresh_q;
  logic                  allow_mrw_q;
  logic                  allow_zq_q;

  logic [CANDIDATES-1:0] grant_q;
  logic                  block_all_q;
  logic                  block_act_q;
  logic                  block_pre_q;

  logic [CANDIDATES-1:0] beaten_q [CANDIDATES];

  // ---------------------------------------------------------------------------
  // Candidate kinds
  // ---------------------------------------------------------------------------
  logic [CANDIDATES-1:0] is_act;
  logic [CANDIDATES-1:0] is_pre;
  logic [CANDIDATES-1:0] is_read;
  logic [CANDIDATES-1:0] is_write;
  logic [CANDIDATES-1:0] is_refresh;
  logic [CANDIDATES-1:0] is_mrw;
  logic [CANDIDATES-1:0] is_zq;
  logic [CANDIDATES-1:0] is_zq_latch;
  logic [CANDIDATES-1:0] column_cand;
  logic [CANDIDATES-1:0] two_part_cand;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      is_act[i]      = cand[i].valid && (cand[i].kind == CMD_ACT);
      is_pre[i]      = cand[i].valid && ((cand[i].kind == CMD_PRE) || (cand[i].kind == CMD_PREA));
      is_read[i]     = cand[i].valid && (cand[i].kind == CMD_RD);
      is_write[i]    = cand[i].valid && ((cand[i].kind == CMD_WR) || (cand[i].kind == CMD_MWR));
      is_refresh[i]  = cand[i].valid && (cand[i].kind == CMD_REFPB);
      is_mrw[i]      = cand[i].valid && (cand[i].kind == CMD_MRW);
      is_zq[i]       = cand[i].valid && ((cand[i].kind == CMD_ZQSTART) || (cand[i].kind == CMD_ZQLATCH));
      is_zq_latch[i] = cand[i].valid && (cand[i].kind == CMD_ZQLATCH);
      column_cand[i]   = is_read[i] || is_write[i];
      two_part_cand[i] = is_act[i] || column_cand[i] || is_mrw[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Pick and update loop
  // ---------------------------------------------------------------------------
  logic [CANDIDATES-1:0] allowed;
  logic [CANDIDATES-1:0] masked;
  logic [CANDIDATES-1:0] eligible;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      allowed[i] = (is_act[i] && allow_act_q) || (is_pre[i] && allow_pre_q) || (is_read[i] && allow_read_q) || (is_write[i] && allow_write_q) || (is_refresh[i] && allow_refresh_q) || (is_mrw[i] && allow_mrw_q) || (is_zq[i] && allow_zq_q);
      masked[i]  = grant_q[i] || block_all_q || (block_act_q && (is_act[i] || is_refresh[i])) || (block_pre_q && is_pre[i]);
      eligible[i] = cand_ready[i] && allowed[i] && !masked[i] && !cand_new[i] && (device_ready || (i == REFRESH));
    end
  end

  // oldest-first select
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      grant[i] = eligible[i] && !(|(eligible & beaten_q[i]));
    end
  end

  // command mux
  always_comb begin
    grant_cmd = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      grant_cmd = grant_cmd | ({$bits(issue_t){grant[i]}} & cand[i]);
    end
  end

  logic issued_act;
  logic issued_pre;
  logic issued_read;
  logic issued_write;
  logic issued_refresh;
  logic issued_mrw;
  logic issued_zq_latch;
  logic issued_two_part;

  assign issued_act      = |(grant & is_act);
  assign issued_pre      = |(grant & is_pre);
  assign issued_read     = |(grant & is_read);
  assign issued_write    = |(grant & is_write);
  assign issued_refresh  = |(grant & is_refresh);
  assign issued_mrw      = |(grant & is_mrw);
  assign issued_zq_latch = |(grant & is_zq_latch);
  assign issued_two_part = |(grant & two_part_cand);

  // last issued command
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q           <= '0;
      block_all_q       <= 1'b0;
      block_act_q       <= 1'b0;
      block_pre_q       <= 1'b0;
      write_direction_q <= 1'b0;
      direction_hold_q  <= '0;
      issue_q           <= '0;
    end else begin
      grant_q     <= grant;
      // tZQLAT is a channel timer that the ready bits cannot see in time
      block_all_q <= issued_two_part || issued_zq_latch;
      block_act_q <= issued_act || issued_refresh;
      block_pre_q <= issued_pre;
      issue_q     <= grant_cmd;
      if (issued_read || issued_write) begin
        write_direction_q <= issued_write;
      end
      if ((issued_read && write_direction_q) || (issued_write && !write_direction_q)) begin
        direction_hold_q <= timing.age_cap;
      end else begin
        direction_hold_q <= count_down(direction_hold_q);
      end
    end
  end

  // channel timers
  always_ff @(posedge clk) begin
    if (reset) begin
      rrd_wait_q    <= '0;
      faw_pointer_q <= '0;
      ccd_wait_q    <= '0;
      wtr_wait_q    <= '0;
      rtw_wait_q    <= '0;
      ppd_wait_q    <= '0;
      pbr_wait_q    <= '0;
      mrw_wait_q    <= '0;
      zqlat_wait_q  <= '0;
      for (int k = 0; k < 4; k++) begin
        faw_wait_q[k] <= '0;
      end
    end else begin
      rrd_wait_q   <= (issued_act || issued_refresh) ? load_value(timing.t_rrd) : count_down(rrd_wait_q);
      ccd_wait_q   <= (issued_read || issued_write) ? load_value(timing.t_ccd) : count_down(ccd_wait_q);
      wtr_wait_q   <= issued_write ? load_value(timing.t_wtr) : count_down(wtr_wait_q);
      rtw_wait_q   <= issued_read ? load_value(timing.t_rtw) : count_down(rtw_wait_q);
      ppd_wait_q   <= issued_pre ? load_value(timing.t_ppd) : count_down(ppd_wait_q);
      pbr_wait_q   <= issued_refresh ? load_value(timing.t_pbr2pbr) : count_down(pbr_wait_q);
      mrw_wait_q   <= issued_mrw ? load_value(timing.t_mrw) : count_down(mrw_wait_q);
      zqlat_wait_q <= issued_zq_latch ? load_value(timing.t_zqlat) : count_down(zqlat_wait_q);

      // four-activate window, REFpb counted as an ACT
      for (int k = 0; k < 4; k++) begin
        if ((issued_act || issued_refresh) && (faw_pointer_q == 2'(k))) begin
          faw_wait_q[k] <= load_value(timing.t_faw);
        end else begin
          faw_wait_q[k] <= count_down(faw_wait_q[k]);
        end
      end
      if (issued_act || issued_refresh) begin
        faw_pointer_q <= faw_pointer_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column slot phase and stamp counter
  // ---------------------------------------------------------------------------
  // even_q is set in the cycles that start with a dfi_clk rise. The first
  // cycle after reset is one of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      even_q  <= 1'b1;
      stamp_q <= '0;
    end else begin
      even_q  <= !even_q;
      stamp_q <= stamp_q + 1'b1;
    end
  end

  assign slot_phase = even_q;
  assign stamp_now  = stamp_q;

  // ---------------------------------------------------------------------------
  // Kinds allowed in the next cycle
  // ---------------------------------------------------------------------------
  // Every test reads the timers one cycle ahead, so a wait that ends in the
  // next cycle reads 1 now. Kinds issued in this cycle are covered by the
  // last-command mask.
  function automatic logic ends_by_next(input logic [7:0] value);
    return (value <= 8'd1);
  endfunction

  function automatic logic ends_by_second(input logic [7:0] value);
    return (value <= 8'd2);
  endfunction

  logic aged_read_waiting;
  logic aged_write_waiting;
  logic read_held;
  logic write_held;
  logic read_due;
  logic write_due;
  logic column_due;
  logic any_allowed;
  logic faw_allowed;
  logic two_part_allowed;
  logic next_even;

  assign aged_read_waiting  = |(is_read & cand_aged);
  assign aged_write_waiting = |(is_write & cand_aged);

  // An aged column candidate holds off the current direction until it issues.
  // Each direction keeps the bus for age_cap cycles after a turn first, to
  // avoid paying tWTR or tRTW on every line when both directions have aged.
  assign read_held  = !write_direction_q && aged_write_waiting && (direction_hold_q == '0);
  assign write_held = write_direction_q && aged_read_waiting && (direction_hold_q == '0);

  // a column command that could take the slot two cycles ahead
  assign read_due   = (|is_read) && ends_by_second(wtr_wait_q) && !read_held;
  assign write_due  = (|is_write) && ends_by_second(rtw_wait_q) && !write_held;
  assign column_due = even_q && ends_by_second(ccd_wait_q) && (read_due || write_due);

  assign next_even        = !even_q;
  assign any_allowed      = ends_by_next(mrw_wait_q) && ends_by_next(zqlat_wait_q);
  assign faw_allowed      = ends_by_next(faw_wait_q[faw_pointer_q]);
  assign two_part_allowed = !column_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      allow_act_q     <= 1'b0;
      allow_pre_q     <= 1'b0;
      allow_read_q    <= 1'b0;
      allow_write_q   <= 1'b0;
      allow_refresh_q <= 1'b0;
      allow_mrw_q     <= 1'b0;
      allow_zq_q      <= 1'b0;
    end else begin
      allow_act_q     <= any_allowed && ends_by_next(rrd_wait_q) && faw_allowed && two_part_allowed;
      allow_pre_q     <= any_allowed && ends_by_next(ppd_wait_q);
      allow_read_q    <= any_allowed && next_even && ends_by_next(ccd_wait_q) && ends_by_next(wtr_wait_q) && !read_held;
      allow_write_q   <= any_allowed && next_even && ends_by_next(ccd_wait_q) && ends_by_next(rtw_wait_q) && !write_held;
      allow_refresh_q <= any_allowed && ends_by_next(rrd_wait_q) && faw_allowed && ends_by_next(pbr_wait_q);
      allow_mrw_q     <= any_allowed && two_part_allowed;
      allow_zq_q      <= any_allowed;
    end
  end

  // ---------------------------------------------------------------------------
  // Older matrix
  // ---------------------------------------------------------------------------
  // Ranking, highest first: the urgent refresh, column commands, a bank under
  // refresh force, then age. Equal ages go to the lower index. A forced close
  // thus takes only a cycle in which no column command is eligible. A candidate
  // whose stamp or class changes raises cand_new and sits out the cycle in
  // which its row here is stale.
  logic [STAMP_BITS-1:0] age [CANDIDATES];
  logic [CANDIDATES-1:0] beaten_d [CANDIDATES];
  logic [CANDIDATES-1:0] urgent;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      age[i]    = stamp_q - cand_stamp[i];
      urgent[i] = (i == REFRESH) && cand_urgent;
    end
  end

  logic i_first;

  always_comb begin
    i_first = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      beaten_d[i] = '0;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        if (urgent[i] != urgent[j]) begin
          i_first = urgent[i];
        end else if (column_cand[i] != column_cand[j]) begin
          i_first = column_cand[i];
        end else if (cand_forced[i] != cand_forced[j]) begin
          i_first = cand_forced[i];
        end else begin
          i_first = (age[i] >= age[j]);
        end
        beaten_d[j][i] = i_first;
        beaten_d[i][j] = !i_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        for (int j = 0; j < CANDIDATES; j++) begin
          beaten_q[i][j] <= (j < i);
        end
      end
    end else begin
      for (int i = 0; i < CANDIDATES; i++) begin
        beaten_q[i] <= beaten_d[i];
      end
    end
  end

endmodule
