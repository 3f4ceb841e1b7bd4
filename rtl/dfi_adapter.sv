// =============================================================================
// dfi_adapter.sv  command, write data and read data DFI gearbox
// =============================================================================

module dfi_adapter
  import ddrc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    dfi_clk,
  input  logic                    dfi_reset,

  input  issue_t                  issue,
  input  logic [3:0]              wr_lat,
  input  logic [3:0]              rd_en_lat,

  input  logic                    cke,
  input  logic                    memory_reset_n,
  input  logic                    init_start,
  output logic                    init_complete,

  output logic                    drain_valid,
  output logic [LINE_ID_BITS-1:0] drain_line_id,
  output logic [1:0]              drain_index,
  output logic                    drain_last,
  input  logic                    drain_data_valid,
  input  logic [127:0]            drain_data,
  input  logic [15:0]             drain_strb,

  output logic                    fill_valid,
  output logic [LINE_ID_BITS-1:0] fill_line_id,
  output logic [1:0]              fill_index,
  output logic [127:0]            fill_data,

  output logic                    dfi_cs_p0,
  output logic                    dfi_cs_p1,
  output logic                    dfi_cs_p2,
  output logic                    dfi_cs_p3,
  output logic [5:0]              dfi_address_p0,
  output logic [5:0]              dfi_address_p1,
  output logic [5:0]              dfi_address_p2,
  output logic [5:0]              dfi_address_p3,
  output logic                    dfi_cke_p0,
  output logic                    dfi_cke_p1,
  output logic                    dfi_cke_p2,
  output logic                    dfi_cke_p3,
  output logic                    dfi_reset_n,
  output logic                    dfi_init_start,
  input  logic                    dfi_init_complete,

  output logic                    dfi_wrdata_en_p0,
  output logic                    dfi_wrdata_en_p1,
  output logic                    dfi_wrdata_en_p2,
  output logic                    dfi_wrdata_en_p3,
  output logic [31:0]             dfi_wrdata_p0,
  output logic [31:0]             dfi_wrdata_p1,
  output logic [31:0]             dfi_wrdata_p2,
  output logic [31:0]             dfi_wrdata_p3,
  output logic [3:0]              dfi_wrdata_mask_p0,
  output logic [3:0]              dfi_wrdata_mask_p1,
  output logic [3:0]              dfi_wrdata_mask_p2,
  output logic [3:0]              dfi_wrdata_mask_p3,

  output logic                    dfi_rddata_en_p0,
  output logic                    dfi_rddata_en_p1,
  output logic                    dfi_rddata_en_p2,
  output logic                    dfi_rddata_en_p3,
  input  logic [31:0]             dfi_rddata_w0,
  input  logic [31:0]             dfi_rddata_w1,
  input  logic [31:0]             dfi_rddata_w2,
  input  logic [31:0]             dfi_rddata_w3,
  input  logic                    dfi_rddata_valid_w0,
  input  logic                    dfi_rddata_valid_w1,
  input  logic                    dfi_rddata_valid_w2,
  input  logic                    dfi_rddata_valid_w3
);

  // The delay lines cover wr_lat and rd_en_lat up to 15. With column commands
  // at least tCCD = 4 cycles apart, 8 writes and 16 reads cover every command
  // between its issue and its data.
  localparam int WRITE_DELAY_SLOTS  = 28;
  localparam int READ_DELAY_SLOTS   = 32;
  localparam int WRITE_POINTER_BITS = 3;
  localparam int READ_POINTER_BITS  = 4;
  localparam int WRITE_QUEUE_DEPTH  = 1 << WRITE_POINTER_BITS;
  localparam int READ_QUEUE_DEPTH   = 1 << READ_POINTER_BITS;

  typedef struct packed {
    logic [5:0] high;
    logic [5:0] low;
  } ca_pair_t;

  typedef struct packed {
    logic [LINE_ID_BITS-1:0] line_id;
    logic                    half;
    logic                    final_col;
  } write_entry_t;

  typedef struct packed {
    logic [LINE_ID_BITS-1:0] line_id;
    logic                    half;
  } read_entry_t;

  // ===========================================================================
  // Command encoding
  // ===========================================================================
  // Each pair holds the CA of the CS-high edge and of the CS-low edge, CA0 in
  // bit 0. MPC carries OP[6:0] = 7'h4F for ZQ start and 7'h51 for ZQ latch.
  ca_pair_t issue_first;
  ca_pair_t issue_second;

  always_comb begin
    issue_first = '0;
    case (issue.kind)
      CMD_ACT: begin
        issue_first.high = {issue.row[15:12], 2'b01};
        issue_first.low  = {issue.row[11], issue.row[10], 1'b0, issue.bank};
      end
      CMD_PRE: begin
        issue_first.high = 6'b010000;
        issue_first.low  = {3'b000, issue.bank};
      end
      CMD_PREA: begin
        issue_first.high = 6'b110000;
      end
      CMD_REFPB: begin
        issue_first.high = 6'b001000;
        issue_first.low  = {3'b000, issue.bank};
      end
      CMD_WR: begin
        issue_first.high = 6'b000100;
        issue_first.low  = {1'b0, issue.col[4], 1'b0, issue.bank};
      end
      CMD_MWR: begin
        issue_first.high = 6'b001100;
        issue_first.low  = {1'b0, issue.col[4], 1'b0, issue.bank};
      end
      CMD_RD: begin
        issue_first.high = 6'b000010;
        issue_first.low  = {1'b0, issue.col[4], 1'b0, issue.bank};
      end
      CMD_MRW: begin
        issue_first.high = {issue.mr_data[7], 5'b00110};
        issue_first.low  = issue.mr_addr;
      end
      CMD_ZQSTART: begin
        issue_first.high = 6'b100000;
        issue_first.low  = 6'h0F;
      end
      CMD_ZQLATCH: begin
        issue_first.high = 6'b100000;
        issue_first.low  = 6'h11;
      end
      default: begin
        issue_first = '0;
      end
    endcase
    if (!issue.valid) begin
      issue_first = '0;
    end
  end

  always_comb begin
    issue_second = '0;
    case (issue.kind)
      CMD_ACT: begin
        issue_second.high = {issue.row[9:6], 2'b11};
        issue_second.low  = issue.row[5:0];
      end
      CMD_RD, CMD_WR, CMD_MWR: begin
        issue_second.high = {issue.col[3], 5'b10010};
        issue_second.low  = {issue.col[2:0], issue.half, 2'b00};
      end
      CMD_MRW: begin
        issue_second.high = {issue.mr_data[6], 5'b10110};
        issue_second.low  = issue.mr_data[5:0];
      end
      default: begin
        issue_second = '0;
      end
    endcase
    if (!issue.valid) begin
      issue_second = '0;
    end
  end

  // ===========================================================================
  // Command slots
  // ===========================================================================
  // issue arrives one cycle after its grant, so a command granted in an even
  // cycle (every column command is) is seen here in an odd cycle. Each
  // dfi_clk edge therefore takes the slots of the odd and the even cycle
  // before the one that just ended, both from ctl_clk flops.
  logic     pending_valid_q;
  ca_pair_t pending_q;
  logic     slot_valid;
  ca_pair_t slot;
  logic     prev_slot_valid_q;
  ca_pair_t prev_slot_q;
  logic     older_slot_valid_q;
  ca_pair_t older_slot_q;

  assign slot_valid = pending_valid_q | issue.valid;
  assign slot       = pending_valid_q ? pending_q : issue_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid_q    <= 1'b0;
      pending_q          <= '0;
      prev_slot_valid_q  <= 1'b0;
      prev_slot_q        <= '0;
      older_slot_valid_q <= 1'b0;
      older_slot_q       <= '0;
    end else begin
      pending_valid_q    <= issue.valid & is_two_part(issue.kind);
      pending_q          <= issue_second;
      prev_slot_valid_q  <= slot_valid;
      prev_slot_q        <= slot;
      older_slot_valid_q <= prev_slot_valid_q;
      older_slot_q       <= prev_slot_q;
    end
  end

  always_ff @(posedge dfi_clk) begin
    if (dfi_reset) begin
      dfi_cs_p0      <= 1'b0;
      dfi_cs_p2      <= 1'b0;
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_address_p2 <= '0;
      dfi_address_p3 <= '0;
    end else begin
      dfi_cs_p0      <= older_slot_valid_q;
      dfi_cs_p2      <= prev_slot_valid_q;
      dfi_address_p0 <= older_slot_q.high;
      dfi_address_p1 <= older_slot_q.low;
      dfi_address_p2 <= prev_slot_q.high;
      dfi_address_p3 <= prev_slot_q.low;
    end
  end

  // CS is high on the first phase of a command only.
  assign dfi_cs_p1 = 1'b0;
  assign dfi_cs_p3 = 1'b0;

  // ===========================================================================
  // Write data
  // ===========================================================================
  logic                                          issue_write;
  logic [4:0]                                    write_delay;
  logic [WRITE_DELAY_SLOTS-1:0]                  write_timer_q;
  logic                                          write_gap_q;
  logic                                          write_second_q;
  write_entry_t [WRITE_QUEUE_DEPTH-1:0]          write_queue_q;
  logic [WRITE_POINTER_BITS-1:0]          write_head_q;
  logic [WRITE_POINTER_BITS-1:0]          write_tail_q;
  write_entry_t                                  write_head;

  // Drain timing
  // WR-1 reaches the pins three ctl_clk cycles after its issue cycle, and the
  // write buffer returns a chunk four cycles after its request, so the first
  // chunk is asked for 2*wr_lat - 2 cycles after the issue cycle.
  assign issue_write = issue.valid & ((issue.kind == CMD_WR) | (issue.kind == CMD_MWR));
  assign write_delay = {wr_lat, 1'b0} - 5'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_timer_q  <= '0;
      write_gap_q    <= 1'b0;
      write_second_q <= 1'b0;
    end else begin
      write_timer_q  <= (write_timer_q >> 1) | (issue_write ? (WRITE_DELAY_SLOTS'(1) << write_delay) : '0);
      write_gap_q    <= write_timer_q[0];
      write_second_q <= write_gap_q;
    end
  end

  // Issued writes in order
  always_ff @(posedge clk) begin
    if (reset) begin
      write_queue_q <= '0;
      write_head_q  <= '0;
      write_tail_q  <= '0;
    end else begin
      if (issue_write) begin
        write_queue_q[write_tail_q] <= '{line_id: issue.line_id, half: issue.half, final_col: issue.final_col};
        write_tail_q                <= write_tail_q + 1'b1;
      end
      if (write_second_q) begin
        write_head_q <= write_head_q + 1'b1;
      end
    end
  end

  assign write_head    = write_queue_q[write_head_q];
  assign drain_valid   = write_timer_q[0] | write_second_q;
  assign drain_line_id = write_head.line_id;
  assign drain_index   = {write_head.half, write_second_q};
  assign drain_last    = write_second_q & write_head.final_col;

  // Data phases
  logic wrdata_en_q;

  always_ff @(posedge dfi_clk) begin
    if (dfi_reset) begin
      wrdata_en_q        <= 1'b0;
      dfi_wrdata_p0      <= '0;
      dfi_wrdata_p1      <= '0;
      dfi_wrdata_p2      <= '0;
      dfi_wrdata_p3      <= '0;
      dfi_wrdata_mask_p0 <= '0;
      dfi_wrdata_mask_p1 <= '0;
      dfi_wrdata_mask_p2 <= '0;
      dfi_wrdata_mask_p3 <= '0;
    end else begin
      wrdata_en_q <= drain_data_valid;
      if (drain_data_valid) begin
        dfi_wrdata_p0      <= drain_data[31:0];
        dfi_wrdata_p1      <= drain_data[63:32];
        dfi_wrdata_p2      <= drain_data[95:64];
        dfi_wrdata_p3      <= drain_data[127:96];
        dfi_wrdata_mask_p0 <= ~drain_strb[3:0];
        dfi_wrdata_mask_p1 <= ~drain_strb[7:4];
        dfi_wrdata_mask_p2 <= ~drain_strb[11:8];
        dfi_wrdata_mask_p3 <= ~drain_strb[15:12];
      end
    end
  end

  assign dfi_wrdata_en_p0 = wrdata_en_q;
  assign dfi_wrdata_en_p1 = wrdata_en_q;
  assign dfi_wrdata_en_p2 = wrdata_en_q;
  assign dfi_wrdata_en_p3 = wrdata_en_q;

  // ===========================================================================
  // Read data
  // ===========================================================================
  logic                                 issue_read;
  logic [4:0]                           read_delay;
  logic [READ_DELAY_SLOTS-1:0]          read_timer_q;
  logic                                 read_gap_q;
  logic                                 read_second_q;
  logic                                 rddata_en_q;

  // Enable timing
  // The enable leaves rd_en_lat dfi_clk cycles after RD-1, which reaches the
  // pins three ctl_clk cycles after its issue cycle.
  assign issue_read = issue.valid & (issue.kind == CMD_RD);
  assign read_delay = {rd_en_lat, 1'b0} + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_timer_q  <= '0;
      read_gap_q    <= 1'b0;
      read_second_q <= 1'b0;
    end else begin
      read_timer_q  <= (read_timer_q >> 1) | (issue_read ? (READ_DELAY_SLOTS'(1) << read_delay) : '0);
      read_gap_q    <= read_timer_q[0];
      read_second_q <= read_gap_q;
    end
  end

  always_ff @(posedge dfi_clk) begin
    if (dfi_reset) begin
      rddata_en_q <= 1'b0;
    end else begin
      rddata_en_q <= read_timer_q[0] | read_second_q;
    end
  end

  assign dfi_rddata_en_p0 = rddata_en_q;
  assign dfi_rddata_en_p1 = rddata_en_q;
  assign dfi_rddata_en_p2 = rddata_en_q;
  assign dfi_rddata_en_p3 = rddata_en_q;

  // Capture at the pins
  logic [127:0] rddata_q;
  logic [3:0]   rddata_valid_q;

  always_ff @(posedge dfi_clk) begin
    if (dfi_reset) begin
      rddata_q       <= '0;
      rddata_valid_q <= '0;
    end else begin
      rddata_q       <= {dfi_rddata_w3, dfi_rddata_w2, dfi_rddata_w1, dfi_rddata_w0};
      rddata_valid_q <= {dfi_rddata_valid_w3, dfi_rddata_valid_w2, dfi_rddata_valid_w1, dfi_rddata_valid_w0};
    end
  end

  // Issued reads in order
  logic                                 odd_cycle_q;
  logic                                 chunk_arrived;
  logic                                 return_second_q;
  read_entry_t [READ_QUEUE_DEPTH-1:0]   read_queue_q;
  logic [READ_POINTER_BITS-1:0]  read_head_q;
  logic [READ_POINTER_BITS-1:0]  read_tail_q;
  read_entry_t                          read_head;

  // A dfi_clk flop holds its chunk for two ctl_clk cycles, so it is taken
  // only at the end of an even cycle (the first ctl_clk edge after launch).
  assign chunk_arrived = ~odd_cycle_q & (&rddata_valid_q);
  assign read_head     = read_queue_q[read_head_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_cycle_q     <= 1'b0;
      return_second_q <= 1'b0;
      read_queue_q    <= '0;
      read_head_q     <= '0;
      read_tail_q     <= '0;
    end else begin
      odd_cycle_q <= ~odd_cycle_q;
      if (issue_read) begin
        read_queue_q[read_tail_q] <= '{line_id: issue.line_id, half: issue.half};
        read_tail_q               <= read_tail_q + 1'b1;
      end
      if (chunk_arrived) begin
        return_second_q <= ~return_second_q;
      end
      if (chunk_arrived & return_second_q) begin
        read_head_q <= read_head_q + 1'b1;
      end
    end
  end

  // Read buffer fill
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid   <= 1'b0;
      fill_line_id <= '0;
      fill_index   <= '0;
      fill_data    <= '0;
    end else begin
      fill_valid <= chunk_arrived;
      if (chunk_arrived) begin
        fill_line_id <= read_head.line_id;
        fill_index   <= {read_head.half, return_second_q};
        fill_data    <= rddata_q;
      end
    end
  end

  // ===========================================================================
  // Initialization and control
  // ===========================================================================
  logic cke_q;
  logic init_complete_q;

  always_ff @(posedge dfi_clk) begin
    if (dfi_reset) begin
      cke_q           <= 1'b0;
      dfi_reset_n     <= 1'b0;
      dfi_init_start  <= 1'b0;
      init_complete_q <= 1'b0;
    end else begin
      cke_q           <= cke;
      dfi_reset_n     <= memory_reset_n;
      dfi_init_start  <= init_start;
      init_complete_q <= dfi_init_complete;
    end
  end

  assign dfi_cke_p0 = cke_q;
  assign dfi_cke_p1 = cke_q;
  assign dfi_cke_p2 = cke_q;
  assign dfi_cke_p3 = cke_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= init_complete_q;
    end
  end

endmodule
