// =============================================================================
// apb_registers.sv  APB configuration, maintenance and status registers
// =============================================================================

module apb_registers
  import ddrc_pkg::timing_t;
(
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        controller_reset,

  input  logic        clk,
  input  logic        reset,
  output timing_t     timing,
  output logic [7:0]  mr1,
  output logic [7:0]  mr2,
  output logic [7:0]  mr3,
  output logic [7:0]  mr11,
  output logic [7:0]  mr13,
  output logic [7:0]  mr22,
  output logic        config_valid,
  output logic        mrw_request,
  output logic [5:0]  mrw_address,
  output logic [7:0]  mrw_data,
  input  logic        mrw_accept,
  output logic        zq_request,
  input  logic        zq_accept,
  input  logic        device_ready,
  input  logic        init_busy,
  input  logic [3:0]  refresh_postponed,
  input  logic        read_ecc_corrected,
  input  logic        read_ecc_uncorrected,
  input  logic        write_ecc_corrected,
  input  logic        write_ecc_uncorrected
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0] ADDR_TIMING0    = 10'h000;
  localparam logic [9:0] ADDR_TIMING1    = 10'h001;
  localparam logic [9:0] ADDR_TIMING2    = 10'h002;
  localparam logic [9:0] ADDR_TIMING3    = 10'h003;
  localparam logic [9:0] ADDR_REFRESH    = 10'h004;
  localparam logic [9:0] ADDR_ZQ_AGE     = 10'h005;
  localparam logic [9:0] ADDR_LATENCY    = 10'h006;
  localparam logic [9:0] ADDR_INIT0      = 10'h007;
  localparam logic [9:0] ADDR_INIT1      = 10'h008;
  localparam logic [9:0] ADDR_MODE0      = 10'h00C;
  localparam logic [9:0] ADDR_MODE1      = 10'h00D;
  localparam logic [9:0] ADDR_MRW        = 10'h010;
  localparam logic [9:0] ADDR_ZQ         = 10'h011;
  localparam logic [9:0] ADDR_STATUS     = 10'h020;
  localparam logic [9:0] ADDR_CONTROLLER = 10'h021;
  localparam logic [9:0] ADDR_ECC        = 10'h022;

  localparam timing_t TIMING_DEFAULT = '{
    t_rcd:             8'd17,
    t_rp:              8'd17,
    t_ras:             8'd38,
    t_rrd:             8'd9,
    t_faw:             8'd36,
    t_wtr:             8'd22,
    t_rtw:             8'd17,
    t_ccd:             8'd4,
    t_ccdmw:           8'd16,
    t_rtp:             8'd7,
    t_wtp:             8'd29,
    t_ppd:             8'd2,
    t_rfcpb:           8'd126,
    t_pbr2pbr:         8'd81,
    t_mrw:             8'd13,
    t_zqlat:           8'd27,
    t_refipb:          16'd439,
    t_zqcal:           16'd900,
    zq_interval:       16'd65535,
    age_cap:           8'd48,
    wr_lat:            4'd4,
    rd_en_lat:         4'd8,
    init_reset_cycles: 16'd176,
    init_cke_cycles:   16'd1758,
    init_mrw_cycles:   16'd29
  };

  // Mode register values for 3200 to 3733 Mb/s, set A, DBI off: BL16, nWR 34,
  // RL 32, WL 16, 40 ohm drive, DQ ODT 60 ohm.
  localparam logic [7:0] MR1_DEFAULT  = 8'h64;
  localparam logic [7:0] MR2_DEFAULT  = 8'h36;
  localparam logic [7:0] MR3_DEFAULT  = 8'h31;
  localparam logic [7:0] MR11_DEFAULT = 8'h04;
  localparam logic [7:0] MR13_DEFAULT = 8'h00;
  localparam logic [7:0] MR22_DEFAULT = 8'h00;

  localparam int STATUS_BITS = 40;

  // ===========================================================================
  // APB domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Controller reset and handshake synchronizers
  // ---------------------------------------------------------------------------
  // These are left out of the APB reset, so a handshake in flight is seen to
  // its end. Each input is set by the controller reset, which also clears the
  // handshake state at power-up through in_reset.
  logic in_reset;
  logic config_ack;
  logic status_toggle_apb;

  sync_cell #(
    .WIDTH (1)
  ) u_in_reset_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (controller_reset),
    .q     (in_reset)
  );

  logic config_ack_q;
  logic status_toggle_q;

  sync_cell #(
    .WIDTH (1)
  ) u_config_ack_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (config_ack_q),
    .q     (config_ack)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_status_toggle_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (status_toggle_q),
    .q     (status_toggle_apb)
  );

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  typedef enum logic {
    ACCESS_IDLE,
    ACCESS_WAIT
  } access_state_t;

  access_state_t access_state;
  logic          config_request_q;
  logic          reload_pending;
  logic          reload_copy_q;
  logic          handshake_idle;
  logic          access_start;
  logic          reload_start;
  logic [9:0]    word;
  logic          is_config;
  logic          is_maintenance;
  logic          is_controller_status;
  logic          is_mapped;
  logic          write_error;
  logic          read_error;
  logic          zq_write_request;
  logic          needs_handshake;
  logic          wait_maintenance;
  logic          reset_waiting_q;
  logic          access_reset;
  logic          held_reset;

  assign word           = paddr[11:2];
  assign handshake_idle = (config_ack == config_request_q);
  assign reload_start   = (access_state == ACCESS_IDLE) & reload_pending & ~in_reset & handshake_idle;
  assign access_start   = (access_state == ACCESS_IDLE) & psel & penable & ~pready & ~access_reset &
                          (in_reset | (handshake_idle & ~reload_pending));

  always_comb begin
    is_config = 1'b0;
    case (word)
      ADDR_TIMING0, ADDR_TIMING1, ADDR_TIMING2, ADDR_TIMING3,
      ADDR_REFRESH, ADDR_ZQ_AGE, ADDR_LATENCY, ADDR_INIT0,
      ADDR_INIT1, ADDR_MODE0, ADDR_MODE1: is_config = 1'b1;
      default: is_config = 1'b0;
    endcase
  end

  assign is_maintenance       = (word == ADDR_MRW) | (word == ADDR_ZQ);
  assign is_controller_status = (word == ADDR_CONTROLLER) | (word == ADDR_ECC);
  assign is_mapped            = (paddr[1:0] == 2'b00) & (is_config | is_maintenance | is_controller_status | (word == ADDR_STATUS));
  assign zq_write_request     = (word == ADDR_ZQ) & pwdata[0];

  // Writes to read-only words and accesses that need the controller while it
  // is in reset complete with an error and change nothing.
  assign write_error = ~is_mapped | is_controller_status | (word == ADDR_STATUS) | (is_maintenance & in_reset);
  assign read_error  = ~is_mapped | (is_controller_status & in_reset);

  assign needs_handshake = ~in_reset & (is_config | (word == ADDR_MRW) | zq_write_request);

  // ---------------------------------------------------------------------------
  // APB reset against the handshake
  // ---------------------------------------------------------------------------
  // An APB reset that meets a request in flight waits for its acknowledge
  // before the held words and the reload flag take their reset values, and
  // the access logic stays in reset until then. The controller may be loading
  // those words on every ctl_clk edge while the request is due, so changing
  // them earlier could give it a mix of old and reset bits. The request
  // toggle itself is never reset here, and the reload copy that follows the
  // reset carries the reset values.
  always_ff @(posedge apb_clk) begin
    if (in_reset) begin
      reset_waiting_q <= 1'b0;
    end else begin
      reset_waiting_q <= access_reset & ~handshake_idle;
    end
  end

  assign access_reset = apb_reset | reset_waiting_q;
  assign held_reset   = access_reset & (handshake_idle | in_reset);

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // A write that changes controller state keeps PREADY low until the ctl_clk
  // side has copied every register, so the copied data never moves while the
  // request is outstanding.
  always_ff @(posedge apb_clk) begin
    if (in_reset) begin
      config_request_q <= 1'b0;
      reload_pending   <= 1'b1;
      reload_copy_q    <= 1'b1;
    end else if (held_reset) begin
      reload_pending   <= 1'b1;
      reload_copy_q    <= 1'b1;
    end else if (reload_start) begin
      config_request_q <= ~config_request_q;
      reload_pending   <= 1'b0;
      reload_copy_q    <= 1'b1;
    end else if (access_start && pwrite && !write_error && needs_handshake) begin
      config_request_q <= ~config_request_q;
      reload_copy_q    <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (access_reset) begin
      access_state     <= ACCESS_IDLE;
      pready           <= 1'b0;
      pslverr          <= 1'b0;
      wait_maintenance <= 1'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (pwrite && !write_error && needs_handshake) begin
              access_state     <= ACCESS_WAIT;
              wait_maintenance <= is_maintenance;
            end else begin
              pready  <= 1'b1;
              pslverr <= pwrite ? write_error : read_error;
            end
          end
        end

        ACCESS_WAIT: begin
          if (in_reset) begin
            access_state <= ACCESS_IDLE;
            pready       <= 1'b1;
            pslverr      <= wait_maintenance;
          end else if (handshake_idle) begin
            access_state <= ACCESS_IDLE;
            pready       <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  timing_t    apb_timing;
  logic [7:0] apb_mr1;
  logic [7:0] apb_mr2;
  logic [7:0] apb_mr3;
  logic [7:0] apb_mr11;
  logic [7:0] apb_mr13;
  logic [7:0] apb_mr22;
  logic [5:0] apb_mrw_address;
  logic [7:0] apb_mrw_data;
  logic       apb_mrw_sequence;
  logic       apb_zq_sequence;
  logic       register_write;

  assign register_write = access_start & pwrite & ~write_error;

  always_ff @(posedge apb_clk) begin
    if (held_reset) begin
      apb_timing       <= TIMING_DEFAULT;
      apb_mr1          <= MR1_DEFAULT;
      apb_mr2          <= MR2_DEFAULT;
      apb_mr3          <= MR3_DEFAULT;
      apb_mr11         <= MR11_DEFAULT;
      apb_mr13         <= MR13_DEFAULT;
      apb_mr22         <= MR22_DEFAULT;
      apb_mrw_address  <= '0;
      apb_mrw_data     <= '0;
      apb_mrw_sequence <= 1'b0;
      apb_zq_sequence  <= 1'b0;
    end else if (register_write) begin
      case (word)
        ADDR_TIMING0: begin
          apb_timing.t_rcd <= pwdata[7:0];
          apb_timing.t_rp  <= pwdata[15:8];
          apb_timing.t_ras <= pwdata[23:16];
          apb_timing.t_rrd <= pwdata[31:24];
        end
        ADDR_TIMING1: begin
          apb_timing.t_faw <= pwdata[7:0];
          apb_timing.t_wtr <= pwdata[15:8];
          apb_timing.t_rtw <= pwdata[23:16];
          apb_timing.t_ccd <= pwdata[31:24];
        end
        ADDR_TIMING2: begin
          apb_timing.t_ccdmw <= pwdata[7:0];
          apb_timing.t_rtp   <= pwdata[15:8];
          apb_timing.t_wtp   <= pwdata[23:16];
          apb_timing.t_ppd   <= pwdata[31:24];
        end
        ADDR_TIMING3: begin
          apb_timing.t_rfcpb   <= pwdata[7:0];
          apb_timing.t_pbr2pbr <= pwdata[15:8];
          apb_timing.t_mrw     <= pwdata[23:16];
          apb_timing.t_zqlat   <= pwdata[31:24];
        end
        ADDR_REFRESH: begin
          apb_timing.t_refipb <= pwdata[15:0];
          apb_timing.t_zqcal  <= pwdata[31:16];
        end
        ADDR_ZQ_AGE: begin
          apb_timing.zq_interval <= pwdata[15:0];
          apb_timing.age_cap     <= pwdata[23:16];
        end
        ADDR_LATENCY: begin
          apb_timing.wr_lat    <= pwdata[3:0];
          apb_timing.rd_en_lat <= pwdata[11:8];
        end
        ADDR_INIT0: begin
          apb_timing.init_reset_cycles <= pwdata[15:0];
          apb_timing.init_cke_cycles   <= pwdata[31:16];
        end
        ADDR_INIT1: begin
          apb_timing.init_mrw_cycles <= pwdata[15:0];
        end
        ADDR_MODE0: begin
          apb_mr1  <= pwdata[7:0];
          apb_mr2  <= pwdata[15:8];
          apb_mr3  <= pwdata[23:16];
          apb_mr11 <= pwdata[31:24];
        end
        ADDR_MODE1: begin
          apb_mr13 <= pwdata[7:0];
          apb_mr22 <= pwdata[15:8];
        end
        ADDR_MRW: begin
          apb_mrw_address  <= pwdata[5:0];
          apb_mrw_data     <= pwdata[15:8];
          apb_mrw_sequence <= ~apb_mrw_sequence;
        end
        ADDR_ZQ: begin
          if (pwdata[0]) begin
            apb_zq_sequence <= ~apb_zq_sequence;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status copy
  // ---------------------------------------------------------------------------
  logic [STATUS_BITS-1:0] status_snapshot_q;
  logic [STATUS_BITS-1:0] apb_status;
  logic                   status_seen_q;

  // The copy is cleared while the controller is in reset, so a stale
  // device_ready is never read back after the reset ends. The seen bit keeps
  // to the handshake through an APB reset, because a cleared seen bit could
  // mark a snapshot as offered while the controller is reloading it.
  always_ff @(posedge apb_clk) begin
    if (in_reset) begin
      status_seen_q <= 1'b0;
    end else if (status_toggle_apb != status_seen_q) begin
      status_seen_q <= status_toggle_apb;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (access_reset || in_reset) begin
      apb_status <= '0;
    end else if (status_toggle_apb != status_seen_q) begin
      apb_status <= status_snapshot_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (word)
      ADDR_TIMING0: read_word = {apb_timing.t_rrd, apb_timing.t_ras, apb_timing.t_rp, apb_timing.t_rcd};
      ADDR_TIMING1: read_word = {apb_timing.t_ccd, apb_timing.t_rtw, apb_timing.t_wtr, apb_timing.t_faw};
      ADDR_TIMING2: read_word = {apb_timing.t_ppd, apb_timing.t_wtp, apb_timing.t_rtp, apb_timing.t_ccdmw};
      ADDR_TIMING3: read_word = {apb_timing.t_zqlat, apb_timing.t_mrw, apb_timing.t_pbr2pbr, apb_timing.t_rfcpb};
      ADDR_REFRESH: read_word = {apb_timing.t_zqcal, apb_timing.t_refipb};
      ADDR_ZQ_AGE: read_word = {8'h00, apb_timing.age_cap, apb_timing.zq_interval};
      ADDR_LATENCY: read_word = {20'h00000, apb_timing.rd_en_lat, 4'h0, apb_timing.wr_lat};
      ADDR_INIT0: read_word = {apb_timing.init_cke_cycles, apb_timing.init_reset_cycles};
      ADDR_INIT1: read_word = {16'h0000, apb_timing.init_mrw_cycles};
      ADDR_MODE0: read_word = {apb_mr11, apb_mr3, apb_mr2, apb_mr1};
      ADDR_MODE1: read_word = {16'h0000, apb_mr22, apb_mr13};
      ADDR_MRW: read_word = {16'h0000, apb_mrw_data, 2'b00, apb_mrw_address};
      ADDR_STATUS: read_word = {30'h00000000, ~handshake_idle | reload_pending, in_reset};
      ADDR_CONTROLLER: read_word = {20'h00000, apb_status[37:34], 2'b00, apb_status[33:32], 2'b00, apb_status[38], apb_status[39]};
      ADDR_ECC: read_word = apb_status[31:0];
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (access_reset) begin
      prdata <= '0;
    end else if (access_start) begin
      prdata <= (pwrite || read_error) ? 32'h00000000 : read_word;
    end
  end

  // ===========================================================================
  // ctl_clk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------
  logic       config_request;
  logic       copy_due;
  logic       copy_taken_q;
  logic       copy_decide;
  logic       copy_blocked;
  logic       copy_done;
  logic       shadow_reload_q;
  logic       shadow_mrw_sequence_q;
  logic       shadow_zq_sequence_q;
  logic [5:0] shadow_mrw_address_q;
  logic [7:0] shadow_mrw_data_q;
  logic       mrw_seen_q;
  logic       zq_seen_q;
  logic       mrw_new;
  logic       zq_new;

  sync_cell #(
    .WIDTH (1)
  ) u_config_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (config_request_q),
    .q     (config_request)
  );

  assign copy_due = (config_request != config_ack_q);

  // Every register that takes APB-domain data is enabled by the synchronized
  // request alone. The APB side holds its registers until the acknowledge
  // returns, so a repeated copy while the decision waits loads the same data.
  always_ff @(posedge clk) begin
    if (reset) begin
      timing                <= TIMING_DEFAULT;
      mr1                   <= MR1_DEFAULT;
      mr2                   <= MR2_DEFAULT;
      mr3                   <= MR3_DEFAULT;
      mr11                  <= MR11_DEFAULT;
      mr13                  <= MR13_DEFAULT;
      mr22                  <= MR22_DEFAULT;
      shadow_mrw_address_q  <= '0;
      shadow_mrw_data_q     <= '0;
      shadow_mrw_sequence_q <= 1'b0;
      shadow_zq_sequence_q  <= 1'b0;
      shadow_reload_q       <= 1'b1;
    end else if (copy_due) begin
      timing                <= apb_timing;
      mr1                   <= apb_mr1;
      mr2                   <= apb_mr2;
      mr3                   <= apb_mr3;
      mr11                  <= apb_mr11;
      mr13                  <= apb_mr13;
      mr22                  <= apb_mr22;
      shadow_mrw_address_q  <= apb_mrw_address;
      shadow_mrw_data_q     <= apb_mrw_data;
      shadow_mrw_sequence_q <= apb_mrw_sequence;
      shadow_zq_sequence_q  <= apb_zq_sequence;
      shadow_reload_q       <= reload_copy_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Request decision
  // ---------------------------------------------------------------------------
  // The cycle after a copy decides from ctl_clk flops alone. A reload copy,
  // made after either reset, only adopts the sequence bits, so it never
  // repeats an old maintenance request. A new request waits, with the
  // acknowledge held, while the previous one of its kind is still pending.
  assign copy_decide  = copy_due & copy_taken_q;
  assign mrw_new      = ~shadow_reload_q & (shadow_mrw_sequence_q != mrw_seen_q);
  assign zq_new       = ~shadow_reload_q & (shadow_zq_sequence_q != zq_seen_q);
  assign copy_blocked = (mrw_new & mrw_request) | (zq_new & zq_request);
  assign copy_done    = copy_decide & ~copy_blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_taken_q <= 1'b0;
      config_ack_q <= 1'b0;
      config_valid <= 1'b0;
      mrw_seen_q   <= 1'b0;
      zq_seen_q    <= 1'b0;
    end else begin
      copy_taken_q <= copy_due & ~copy_done;
      if (copy_done) begin
        config_ack_q <= ~config_ack_q;
        config_valid <= 1'b1;
        mrw_seen_q   <= shadow_mrw_sequence_q;
        zq_seen_q    <= shadow_zq_sequence_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Maintenance requests
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      mrw_request <= 1'b0;
      mrw_address <= '0;
      mrw_data    <= '0;
      zq_request  <= 1'b0;
    end else begin
      if (copy_done && mrw_new) begin
        mrw_request <= 1'b1;
        mrw_address <= shadow_mrw_address_q;
        mrw_data    <= shadow_mrw_data_q;
      end else if (mrw_accept) begin
        mrw_request <= 1'b0;
      end
      if (copy_done && zq_new) begin
        zq_request <= 1'b1;
      end else if (zq_accept) begin
        zq_request <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC counters
  // ---------------------------------------------------------------------------
  logic [15:0] corrected_count;
  logic [15:0] uncorrected_count;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrected_sum;

  assign corrected_sum   = {1'b0, corrected_count} + 17'(read_ecc_corrected) + 17'(write_ecc_corrected);
  assign uncorrected_sum = {1'b0, uncorrected_count} + 17'(read_ecc_uncorrected) + 17'(write_ecc_uncorrected);

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count   <= '0;
      uncorrected_count <= '0;
    end else begin
      corrected_count   <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrected_count <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  // The snapshot is held until the APB side has taken it, then reloaded and
  // offered again, so the status copy refreshes every few APB cycles.
  logic status_seen;

  sync_cell #(
    .WIDTH (1)
  ) u_status_seen_sync (
    .clk   (clk),
    .reset (reset),
    .d     (status_seen_q),
    .q     (status_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      status_snapshot_q <= '0;
      status_toggle_q   <= 1'b0;
    end else if (status_seen == status_toggle_q) begin
      status_snapshot_q <= {device_ready, init_busy, refresh_postponed, zq_request, mrw_request, uncorrected_count, corrected_count};
      status_toggle_q   <= ~status_toggle_q;
    end
  end

endmodule
