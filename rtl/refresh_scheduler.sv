// =============================================================================
// refresh_scheduler.sv  device initialization, refresh, ZQ and mode registers
// =============================================================================

module refresh_scheduler
  import ddrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  timing_t               timing,
  input  logic [STAMP_BITS-1:0] stamp_now,

  input  logic [7:0]            mr1_op,
  input  logic [7:0]            mr2_op,
  input  logic [7:0]            mr3_op,
  input  logic [7:0]            mr11_op,
  input  logic [7:0]            mr13_op,
  input  logic [7:0]            mr22_op,

  input  logic                  mrw_request_valid,
  input  logic [5:0]            mrw_request_addr,
  input  logic [7:0]            mrw_request_data,
  output logic                  mrw_request_done,
  input  logic                  zq_request_valid,
  output logic                  zq_request_done,

  input  logic                  dfi_init_complete,
  input  logic [BANKS-1:0]      bank_closed,
  input  logic [BANKS-1:0]      bank_precharged,
  input  logic [BANKS-1:0]      queue_empty,
  input  logic                  grant,

  output logic                  cand_ready,
  output issue_t                cand,
  output logic [STAMP_BITS-1:0] cand_stamp,
  output logic                  cand_new,
  output logic                  cand_urgent,
  output logic [BANKS-1:0]      refresh_force,
  output logic [BANKS-1:0]      refresh_hold,

  output logic                  device_ready,
  output logic                  init_busy,
  output logic [3:0]            refresh_postponed,
  output logic                  dfi_reset_n,
  output logic                  cke,
  output logic                  dfi_init_start
);

  localparam int FORCE_LEVEL  = 6;
  localparam int URGENT_LEVEL = 8;

  typedef enum logic [3:0] {
    INIT_PHY      = 4'd0,
    INIT_RESET    = 4'd1,
    INIT_CKE      = 4'd2,
    INIT_MRW_WAIT = 4'd3,
    INIT_MRW      = 4'd4,
    INIT_ZQ_START = 4'd5,
    INIT_ZQ_CAL   = 4'd6,
    INIT_ZQ_LATCH = 4'd7,
    INIT_ZQ_LAT   = 4'd8,
    RUN           = 4'd9
  } state_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  state_t                state_q;
  logic                  init_start_q;
  logic                  reset_n_q;
  logic                  cke_q;
  logic                  device_ready_q;
  logic                  init_busy_q;

  logic [15:0]           units_q;
  logic [9:0]            prescale_q;
  logic [15:0]           short_wait_q;
  logic [2:0]            mrw_index_q;

  logic [15:0]           refresh_timer_q;
  logic [3:0]            owed_q;
  logic [BANK_BITS-1:0]  due_bank_q;

  logic                  zq_start_pending_q;
  logic                  zq_cal_q;
  logic                  zq_latch_pending_q;
  logic                  zq_done_owed_q;
  logic                  zq_taken_q;
  logic                  zq_done_q;

  logic                  mrw_pending_q;
  logic [5:0]            mrw_addr_q;
  logic [7:0]            mrw_data_q;
  logic                  mrw_taken_q;
  logic                  mrw_done_q;

  logic [STAMP_BITS-1:0] event_stamp_q;

  issue_t                cand_q;
  logic                  cand_ready_q;
  logic [STAMP_BITS-1:0] cand_stamp_q;
  logic                  cand_new_q;
  logic                  cand_urgent_q;
  logic [BANKS-1:0]      refresh_force_q;
  logic [BANKS-1:0]      refresh_hold_q;

  // ---------------------------------------------------------------------------
  // Granted command
  // ---------------------------------------------------------------------------
  logic granted_mrw;
  logic granted_zq_start;
  logic granted_zq_latch;
  logic granted_refresh;

  assign granted_mrw      = grant && (cand_q.kind == CMD_MRW);
  assign granted_zq_start = grant && (cand_q.kind == CMD_ZQSTART);
  assign granted_zq_latch = grant && (cand_q.kind == CMD_ZQLATCH);
  assign granted_refresh  = grant && (cand_q.kind == CMD_REFPB);

  // ---------------------------------------------------------------------------
  // Wait counters
  // ---------------------------------------------------------------------------
  // The long waits count units of 1024 cycles, or 64 before the first MRW.
  logic [9:0] unit_last;
  logic       unit_step;
  logic       long_done;
  logic       short_done;

  assign unit_last  = (state_q == INIT_MRW_WAIT) ? 10'd63 : 10'd1023;
  assign unit_step  = (prescale_q == unit_last);
  assign long_done  = (units_q == '0);
  assign short_done = (short_wait_q == '0);

  // ---------------------------------------------------------------------------
  // Periodic events
  // ---------------------------------------------------------------------------
  logic running;
  logic refresh_tick;
  logic zq_tick;
  logic zq_idle;
  logic take_zq_request;
  logic take_mrw_request;

  assign running          = (state_q == RUN);
  assign refresh_tick     = running && (timing.t_refipb != '0) && (refresh_timer_q == '0);
  assign zq_tick          = running && (timing.zq_interval != '0) && long_done;
  assign zq_idle          = !zq_start_pending_q && !zq_cal_q && !zq_latch_pending_q;
  assign take_zq_request  = running && zq_request_valid && !zq_taken_q && zq_idle;
  assign take_mrw_request = running && mrw_request_valid && !mrw_taken_q && !mrw_pending_q;

  // ---------------------------------------------------------------------------
  // Initialization sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q        <= INIT_PHY;
      init_start_q   <= 1'b0;
      reset_n_q      <= 1'b0;
      cke_q          <= 1'b0;
      device_ready_q <= 1'b0;
      init_busy_q    <= 1'b1;
      units_q        <= '0;
      prescale_q     <= '0;
      short_wait_q   <= '0;
      mrw_index_q    <= '0;
    end else begin
      if (unit_step) begin
        prescale_q <= '0;
      end else begin
        prescale_q <= prescale_q + 1'b1;
      end
      if (unit_step && !long_done) begin
        units_q <= units_q - 1'b1;
      end
      if (!short_done) begin
        short_wait_q <= short_wait_q - 1'b1;
      end

      case (state_q)
        INIT_PHY: begin
          init_start_q <= 1'b1;
          if (init_start_q && dfi_init_complete) begin
            init_start_q <= 1'b0;
            units_q      <= timing.init_reset_cycles;
            prescale_q   <= '0;
            state_q      <= INIT_RESET;
          end
        end

        INIT_RESET: begin
          if (long_done) begin
            reset_n_q  <= 1'b1;
            units_q    <= timing.init_cke_cycles;
            prescale_q <= '0;
            state_q    <= INIT_CKE;
          end
        end

        INIT_CKE: begin
          if (long_done) begin
            cke_q      <= 1'b1;
            units_q    <= timing.init_mrw_cycles;
            prescale_q <= '0;
            state_q    <= INIT_MRW_WAIT;
          end
        end

        INIT_MRW_WAIT: begin
          if (long_done) begin
            mrw_index_q <= '0;
            state_q     <= INIT_MRW;
          end
        end

        INIT_MRW: begin
          if (granted_mrw) begin
            mrw_index_q <= mrw_index_q + 1'b1;
            if (mrw_index_q == 3'd5) begin
              state_q <= INIT_ZQ_START;
            end
          end
        end

        INIT_ZQ_START: begin
          if (granted_zq_start) begin
            short_wait_q <= timing.t_zqcal;
            state_q      <= INIT_ZQ_CAL;
          end
        end

        INIT_ZQ_CAL: begin
          if (short_done) begin
            state_q <= INIT_ZQ_LATCH;
          end
        end

        INIT_ZQ_LATCH: begin
          if (granted_zq_latch) begin
            short_wait_q <= 16'(timing.t_zqlat);
            state_q      <= INIT_ZQ_LAT;
          end
        end

        INIT_ZQ_LAT: begin
          if (short_done) begin
            device_ready_q <= 1'b1;
            init_busy_q    <= 1'b0;
            units_q        <= timing.zq_interval;
            prescale_q     <= '0;
            state_q        <= RUN;
          end
        end

        RUN: begin
          if (zq_tick) begin
            units_q    <= timing.zq_interval;
            prescale_q <= '0;
          end
          if (granted_zq_start) begin
            short_wait_q <= timing.t_zqcal;
          end
        end

        default: begin
          state_q <= INIT_PHY;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Refresh
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_timer_q <= '0;
      owed_q          <= '0;
      due_bank_q      <= '0;
    end else begin
      if (!running || refresh_tick) begin
        refresh_timer_q <= timing.t_refipb - 1'b1;
      end else begin
        refresh_timer_q <= refresh_timer_q - 1'b1;
      end

      if (refresh_tick && !granted_refresh && (owed_q != 4'hf)) begin
        owed_q <= owed_q + 1'b1;
      end
      if (granted_refresh && !refresh_tick) begin
        owed_q <= owed_q - 1'b1;
      end
      if (granted_refresh) begin
        due_bank_q <= due_bank_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ZQ calibration and maintenance requests
  // ---------------------------------------------------------------------------
  // Requests use a four-phase handshake: done pulses once, and a new request
  // is taken only after valid has been seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      zq_start_pending_q <= 1'b0;
      zq_cal_q           <= 1'b0;
      zq_latch_pending_q <= 1'b0;
      zq_done_owed_q     <= 1'b0;
      zq_taken_q         <= 1'b0;
      zq_done_q          <= 1'b0;
      mrw_pending_q      <= 1'b0;
      mrw_taken_q        <= 1'b0;
      mrw_done_q         <= 1'b0;
      event_stamp_q      <= '0;
    end else begin
      zq_done_q  <= 1'b0;
      mrw_done_q <= 1'b0;

      if (!zq_request_valid) begin
        zq_taken_q <= 1'b0;
      end
      if (!mrw_request_valid) begin
        mrw_taken_q <= 1'b0;
      end

      if ((zq_tick && zq_idle) || take_zq_request) begin
        zq_start_pending_q <= 1'b1;
      end
      if (take_zq_request) begin
        zq_done_owed_q <= 1'b1;
        zq_taken_q     <= 1'b1;
      end
      if (running && granted_zq_start) begin
        zq_start_pending_q <= 1'b0;
        zq_cal_q           <= 1'b1;
      end
      if (zq_cal_q && short_done) begin
        zq_cal_q           <= 1'b0;
        zq_latch_pending_q <= 1'b1;
      end
      if (running && granted_zq_latch) begin
        zq_latch_pending_q <= 1'b0;
        zq_done_owed_q     <= 1'b0;
        zq_done_q          <= zq_done_owed_q;
      end

      if (take_mrw_request) begin
        mrw_pending_q <= 1'b1;
        mrw_taken_q   <= 1'b1;
      end
      if (running && granted_mrw) begin
        mrw_pending_q <= 1'b0;
        mrw_done_q    <= 1'b1;
      end

      if (refresh_tick || (zq_tick && zq_idle) || take_zq_request || take_mrw_request) begin
        event_stamp_q <= stamp_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_mrw_request) begin
      mrw_addr_q <= mrw_request_addr;
      mrw_data_q <= mrw_request_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate for the next cycle
  // ---------------------------------------------------------------------------
  logic       pick_valid;
  logic       pick_ready;
  cmd_kind_t  pick_kind;
  logic [5:0] pick_addr;
  logic [7:0] pick_data;
  logic       due_closed;
  logic       all_closed;
  logic       urgent_d;
  issue_t     cand_d;

  assign due_closed = bank_closed[due_bank_q];
  assign all_closed = &bank_precharged;
  assign urgent_d   = running && (owed_q >= 4'(URGENT_LEVEL));

  // initialization mode registers
  always_comb begin
    case (mrw_index_q)
      3'd0:    begin pick_addr = 6'd1;  pick_data = mr1_op;  end
      3'd1:    begin pick_addr = 6'd2;  pick_data = mr2_op;  end
      3'd2:    begin pick_addr = 6'd3;  pick_data = mr3_op;  end
      3'd3:    begin pick_addr = 6'd11; pick_data = mr11_op; end
      3'd4:    begin pick_addr = 6'd13; pick_data = mr13_op; end
      default: begin pick_addr = 6'd22; pick_data = mr22_op; end
    endcase
    if (running) begin
      pick_addr = mrw_addr_q;
      pick_data = mrw_data_q;
    end
  end

  // Order in operation: a refresh at the force level, ZQ latch, ZQ start, a
  // requested MRW, then any owed refresh. A requested MRW waits for every bank
  // to close, but not for the tRFCpb of a refreshed bank, which can outlast
  // t_refipb and would let the force level take the slot every interval.
  always_comb begin
    pick_valid = 1'b0;
    pick_ready = 1'b0;
    pick_kind  = CMD_NOP;
    case (state_q)
      INIT_MRW: begin
        pick_valid = 1'b1;
        pick_ready = 1'b1;
        pick_kind  = CMD_MRW;
      end
      INIT_ZQ_START: begin
        pick_valid = 1'b1;
        pick_ready = 1'b1;
        pick_kind  = CMD_ZQSTART;
      end
      INIT_ZQ_LATCH: begin
        pick_valid = 1'b1;
        pick_ready = 1'b1;
        pick_kind  = CMD_ZQLATCH;
      end
      RUN: begin
        if (owed_q >= 4'(FORCE_LEVEL)) begin
          pick_valid = 1'b1;
          pick_ready = due_closed;
          pick_kind  = CMD_REFPB;
        end else if (zq_latch_pending_q) begin
          pick_valid = 1'b1;
          pick_ready = 1'b1;
          pick_kind  = CMD_ZQLATCH;
        end else if (zq_start_pending_q) begin
          pick_valid = 1'b1;
          pick_ready = 1'b1;
          pick_kind  = CMD_ZQSTART;
        end else if (mrw_pending_q) begin
          pick_valid = 1'b1;
          pick_ready = all_closed;
          pick_kind  = CMD_MRW;
        end else if (owed_q != '0) begin
          pick_valid = 1'b1;
          pick_ready = due_closed;
          pick_kind  = CMD_REFPB;
        end
      end
      default: begin
        pick_valid = 1'b0;
      end
    endcase
  end

  always_comb begin
    cand_d         = '0;
    cand_d.valid   = pick_valid;
    cand_d.kind    = pick_kind;
    cand_d.bank    = due_bank_q;
    cand_d.mr_addr = pick_addr;
    cand_d.mr_data = pick_data;
  end

  // bank close requests, and at the urgent level every other bank held
  logic [BANKS-1:0] force_d;
  logic [BANKS-1:0] hold_d;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      force_d[b] = running && (mrw_pending_q || ((due_bank_q == BANK_BITS'(b)) && ((owed_q >= 4'(FORCE_LEVEL)) || ((owed_q != '0) && queue_empty[b]))));
      hold_d[b]  = running && (owed_q >= 4'(URGENT_LEVEL)) && (due_bank_q != BANK_BITS'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_q          <= '0;
      cand_ready_q    <= 1'b0;
      cand_stamp_q    <= '0;
      cand_new_q      <= 1'b0;
      cand_urgent_q   <= 1'b0;
      refresh_force_q <= '0;
      refresh_hold_q  <= '0;
    end else begin
      cand_q          <= cand_d;
      cand_ready_q    <= pick_valid && pick_ready;
      cand_stamp_q    <= event_stamp_q;
      cand_new_q      <= pick_valid && (!cand_q.valid || (event_stamp_q != cand_stamp_q) || (urgent_d != cand_urgent_q));
      cand_urgent_q   <= urgent_d;
      refresh_force_q <= force_d;
      refresh_hold_q  <= hold_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign cand_ready        = cand_ready_q;
  assign cand              = cand_q;
  assign cand_stamp        = cand_stamp_q;
  assign cand_new          = cand_new_q;
  assign cand_urgent       = cand_urgent_q;
  assign refresh_force     = refresh_force_q;
  assign refresh_hold      = refresh_hold_q;
  assign device_ready      = device_ready_q;
  assign init_busy         = init_busy_q;
  assign refresh_postponed = owed_q;
  assign dfi_reset_n       = reset_n_q;
  assign cke               = cke_q;
  assign dfi_init_start    = init_start_q;
  assign mrw_request_done  = mrw_done_q;
  assign zq_request_done   = zq_done_q;

endmodule
