// =============================================================================
// axi_port.sv  AXI4 slave port, burst split and responses
// =============================================================================

module axi_port
  import ddrc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 device_ready,

  input  logic [ID_BITS-1:0]   awid,
  input  logic [31:0]          awaddr,
  input  logic [7:0]           awlen,
  input  logic [2:0]           awsize,
  input  logic [1:0]           awburst,
  input  logic                 awvalid,
  output logic                 awready,

  input  logic [127:0]         wdata,
  input  logic [15:0]          wstrb,
  input  logic                 wlast,
  input  logic                 wvalid,
  output logic                 wready,

  output logic [ID_BITS-1:0]   bid,
  output logic [1:0]           bresp,
  output logic                 bvalid,
  input  logic                 bready,

  input  logic [ID_BITS-1:0]   arid,
  input  logic [31:0]          araddr,
  input  logic [7:0]           arlen,
  input  logic [2:0]           arsize,
  input  logic [1:0]           arburst,
  input  logic                 arvalid,
  output logic                 arready,

  output logic [127:0]         rdata,
  output logic [ID_BITS-1:0]   rid,
  output logic [1:0]           rresp,
  output logic                 rlast,
  output logic                 rvalid,
  input  logic                 rready,

  output line_req_t            req,
  output logic                 req_valid,
  input  logic                 req_ready,

  output logic                 wchunk_valid,
  output logic [SLOT_BITS-1:0] wchunk_slot,
  output logic [1:0]           wchunk_index,
  output logic [127:0]         wchunk_data,
  output logic [15:0]          wchunk_strb,
  input  logic                 wchunk_ready,

  input  logic                 wline_free_valid,
  input  logic [SLOT_BITS-1:0] wline_free_slot,

  input  logic                 rchunk_valid,
  input  logic [SLOT_BITS-1:0] rchunk_slot,
  input  logic [1:0]           rchunk_index,

  output logic                 rread_valid,
  output logic [SLOT_BITS-1:0] rread_slot,
  output logic [1:0]           rread_index,
  input  logic                 rread_ready,

  input  logic                 rread_data_valid,
  input  logic [127:0]         rread_data,
  input  logic                 rread_data_error
);

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------
  localparam int SLOTS        = 1 << SLOT_BITS;
  localparam int READ_LATENCY = 2;   // beat read to corrected data
  localparam int RETURN_DEPTH = 3;   // R register and two behind it
  localparam int BRESP_DEPTH  = 2;
  localparam int WQUEUE_DEPTH = 4;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Burst arithmetic
  // ---------------------------------------------------------------------------
  function automatic logic burst_illegal(input logic [11:0] address,
                                         input logic [7:0]  length,
                                         input logic [2:0]  size,
                                         input logic [1:0]  burst);
    logic [11:0] size_mask;
    logic [19:0] span_end;
    logic        wrap_length;
    size_mask   = (12'd1 << size) - 12'd1;
    span_end    = {8'd0, address & ~size_mask} + ({12'd0, length} + 20'd1 << size);
    wrap_length = (length == 8'd1) || (length == 8'd3) || (length == 8'd7) || (length == 8'd15);
    case (burst)
      BURST_FIXED: burst_illegal = length > 8'd15;
      BURST_INCR:  burst_illegal = span_end > 20'h01000;
      BURST_WRAP:  burst_illegal = !wrap_length || ((address & size_mask) != 12'd0);
      default:     burst_illegal = 1'b1;
    endcase
    if (size > 3'd4) begin
      burst_illegal = 1'b1;
    end
  endfunction

  // Address bits that advance from beat to beat; the rest stay.
  function automatic logic [11:0] burst_mask(input logic [3:0] length,
                                             input logic [2:0] size,
                                             input logic [1:0] burst);
    case (burst)
      BURST_INCR: burst_mask = 12'hFFF;
      BURST_WRAP: burst_mask = ({8'd0, length} << size) | ((12'd1 << size) - 12'd1);
      default:    burst_mask = 12'h000;
    endcase
  endfunction

  function automatic logic [11:0] next_beat(input logic [11:0] address,
                                            input logic [2:0]  size,
                                            input logic [11:0] mask);
    logic [11:0] size_mask;
    logic [11:0] step;
    size_mask = (12'd1 << size) - 12'd1;
    step      = (address & ~size_mask) + (12'd1 << size);
    next_beat = (address & ~mask) | (step & mask);
  endfunction

  function automatic logic [5:0] next_offset(input logic [5:0] offset,
                                             input logic [2:0] size,
                                             input logic [5:0] mask);
    logic [5:0] size_mask;
    logic [5:0] step;
    size_mask   = (6'd1 << size) - 6'd1;
    step        = (offset & ~size_mask) + (6'd1 << size);
    next_offset = (offset & ~mask) | (step & mask);
  endfunction

  function automatic logic [15:0] lane_mask(input logic [3:0] offset,
                                            input logic [2:0] size);
    logic [3:0] size_mask;
    size_mask = (4'd1 << size) - 4'd1;
    for (int lane = 0; lane < 16; lane++) begin
      lane_mask[lane] = (4'(lane) >= offset) && (((4'(lane) ^ offset) & ~size_mask) == 4'd0);
    end
  endfunction

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    lowest = vector & (~vector + SLOTS'(1));
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (onehot[slot]) begin
        encode = encode | SLOT_BITS'(slot);
      end
    end
  endfunction

  // ===========================================================================
  // Input skid buffers
  // ===========================================================================
  // Each channel has two entries and a registered ready, so the ready output
  // never depends on logic behind it.

  // ---------------------------------------------------------------------------
  // Write address
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [ID_BITS-1:0] id;
    logic [29:0]        address;
    logic [7:0]         length;
    logic [2:0]         size;
    logic [1:0]         burst;
  } address_t;

  address_t   aw_entry [2];
  address_t   aw_in;
  logic [1:0] aw_count;
  logic [1:0] aw_count_next;
  logic       aw_push;
  logic       aw_pop;

  assign aw_in         = '{id: awid, address: awaddr[29:0], length: awlen, size: awsize, burst: awburst};
  assign aw_push       = awvalid & awready;
  assign aw_count_next = aw_count + 2'(aw_push) - 2'(aw_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_count <= '0;
      awready  <= 1'b0;
    end else begin
      aw_count <= aw_count_next;
      awready  <= device_ready & (aw_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop) begin
      aw_entry[0] <= (aw_count == 2'd2) ? aw_entry[1] : aw_in;
    end else if (aw_push && (aw_count == 2'd0)) begin
      aw_entry[0] <= aw_in;
    end
    if (aw_push) begin
      aw_entry[1] <= aw_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  beat_t      w_entry [2];
  beat_t      w_in;
  logic [1:0] w_count;
  logic [1:0] w_count_next;
  logic       w_push;
  logic       w_pop;

  assign w_in         = '{data: wdata, strobe: wstrb, last: wlast};
  assign w_push       = wvalid & wready;
  assign w_count_next = w_count + 2'(w_push) - 2'(w_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      w_count <= '0;
      wready  <= 1'b0;
    end else begin
      w_count <= w_count_next;
      wready  <= device_ready & (w_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop) begin
      w_entry[0] <= (w_count == 2'd2) ? w_entry[1] : w_in;
    end else if (w_push && (w_count == 2'd0)) begin
      w_entry[0] <= w_in;
    end
    if (w_push) begin
      w_entry[1] <= w_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Read address
  // ---------------------------------------------------------------------------
  address_t   ar_entry [2];
  address_t   ar_in;
  logic [1:0] ar_count;
  logic [1:0] ar_count_next;
  logic       ar_push;
  logic       ar_pop;

  assign ar_in         = '{id: arid, address: araddr[29:0], length: arlen, size: arsize, burst: arburst};
  assign ar_push       = arvalid & arready;
  assign ar_count_next = ar_count + 2'(ar_push) - 2'(ar_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_count <= '0;
      arready  <= 1'b0;
    end else begin
      ar_count <= ar_count_next;
      arready  <= device_ready & (ar_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      ar_entry[0] <= (ar_count == 2'd2) ? ar_entry[1] : ar_in;
    end else if (ar_push && (ar_count == 2'd0)) begin
      ar_entry[0] <= ar_in;
    end
    if (ar_push) begin
      ar_entry[1] <= ar_in;
    end
  end

  // ===========================================================================
  // Write path
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Current write burst
  // ---------------------------------------------------------------------------
  logic               write_active;
  logic               write_error;
  logic [ID_BITS-1:0] write_id;
  logic [29:0]        write_address;
  logic [2:0]         write_size;
  logic [11:0]        write_mask;
  logic               write_fixed;
  logic               write_hold;
  logic [8:0]         write_left;
  logic [15:0]        write_lanes;

  // Chunk register, which also drives the chunk outputs
  logic               chunk_open;
  logic               chunk_line_last;
  line_req_t          chunk_line;
  logic               chunk_burst_last;
  logic [ID_BITS-1:0] chunk_id;

  // Held first chunk of a burst that wraps back into it
  logic               hold_valid;
  logic [1:0]         hold_index;
  logic [127:0]       hold_data;
  logic [15:0]        hold_strobe;

  // Line being filled
  logic                 line_open;
  logic [SLOT_BITS-1:0] line_slot;
  logic [3:0]           line_full;
  logic                 line_start_half;
  logic [SLOTS-1:0]     write_free;

  // Queue of line requests and error responses in burst order
  typedef struct packed {
    logic               error;
    line_req_t          line;
    logic               burst_last;
    logic [ID_BITS-1:0] id;
  } write_entry_t;

  write_entry_t            wqueue_entry [WQUEUE_DEPTH];
  logic [2:0]              wqueue_count;
  logic [2:0]              wqueue_reserved;
  logic                    wqueue_room;
  logic                    wqueue_push;
  logic                    wqueue_pop;
  write_entry_t            wqueue_in;

  // ---------------------------------------------------------------------------
  // Beat placement
  // ---------------------------------------------------------------------------
  logic [11:0]          beat_next;
  logic                 beat_last;
  logic                 segment_end;
  logic                 chunk_end;
  logic                 to_hold;
  logic                 revisit;
  logic [15:0]          beat_strobe;
  logic [127:0]         base_data;
  logic [15:0]          base_strobe;
  logic [127:0]         merged_data;
  logic [15:0]          merged_strobe;
  logic [3:0]           merged_full;
  logic [SLOTS-1:0]     write_alloc_onehot;
  logic [SLOT_BITS-1:0] beat_slot;
  logic                 chunk_free;
  logic                 beat_take;
  logic                 error_take;
  logic                 aw_take;
  logic [11:0]          aw_mask;

  assign beat_next   = next_beat(write_address[11:0], write_size, write_mask);
  assign beat_last   = write_left == 9'd1;
  assign segment_end = beat_last | write_fixed | (beat_next[11:6] != write_address[11:6]);
  assign chunk_end   = segment_end | (beat_next[5:4] != write_address[5:4]);
  assign to_hold     = write_hold & chunk_end & ~segment_end & ~hold_valid;
  assign revisit     = hold_valid & ~chunk_open & (hold_index == write_address[5:4]);
  assign beat_strobe = w_entry[0].strobe & write_lanes;

  // A new chunk starts from zero, so unwritten bytes never carry stale or
  // unknown values into the check bits.
  assign base_data   = chunk_open ? wchunk_data : (revisit ? hold_data : 128'h0);
  assign base_strobe = chunk_open ? wchunk_strb : (revisit ? hold_strobe : 16'h0000);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      merged_data[8*lane +: 8] = beat_strobe[lane] ? w_entry[0].data[8*lane +: 8] : base_data[8*lane +: 8];
    end
  end

  assign merged_strobe = base_strobe | beat_strobe;
  assign merged_full   = (line_open ? line_full : 4'b0000) | ({3'b000, &merged_strobe} << write_address[5:4]);

  assign write_alloc_onehot = lowest(write_free);
  assign beat_slot          = line_open ? line_slot : encode(write_alloc_onehot);

  assign chunk_free = ~wchunk_valid | wchunk_ready;
  assign beat_take  = write_active & ~write_error & (w_count != 2'd0) & chunk_free &
                      (line_open | (|write_free)) & (~segment_end | wqueue_room);
  assign error_take = write_active & write_error & (w_count != 2'd0) &
                      (~beat_last | (~wchunk_valid & wqueue_room));
  assign w_pop      = beat_take | error_take;
  assign aw_take    = (aw_count != 2'd0) & (~write_active | (w_pop & beat_last));
  assign aw_mask    = burst_mask(aw_entry[0].length[3:0], aw_entry[0].size, aw_entry[0].burst);
  assign aw_pop     = aw_take;

  // ---------------------------------------------------------------------------
  // Burst registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
    end else if (aw_take) begin
      write_active <= 1'b1;
    end else if (w_pop && beat_last) begin
      write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_error   <= burst_illegal(aw_entry[0].address[11:0], aw_entry[0].length, aw_entry[0].size, aw_entry[0].burst);
      write_id      <= aw_entry[0].id;
      write_address <= aw_entry[0].address;
      write_size    <= aw_entry[0].size;
      write_mask    <= aw_mask;
      write_fixed   <= aw_entry[0].burst == BURST_FIXED;
      write_left    <= {1'b0, aw_entry[0].length} + 9'd1;
      write_lanes   <= lane_mask(aw_entry[0].address[3:0], aw_entry[0].size);
      // A wrap inside one line that starts inside a chunk returns to that
      // chunk at its end, so the chunk is held until then and sent once.
      write_hold    <= (aw_entry[0].burst == BURST_WRAP) && (aw_mask[11:6] == 6'd0) && aw_mask[4] &&
                       (aw_entry[0].address[3:0] != 4'd0);
    end else if (w_pop) begin
      write_address <= {write_address[29:12], beat_next};
      write_left    <= write_left - 9'd1;
      write_lanes   <= lane_mask(beat_next[3:0], write_size);
    end
  end

  // ---------------------------------------------------------------------------
  // Line state and slot allocation
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      line_open       <= 1'b0;
      line_slot       <= '0;
      line_full       <= '0;
      line_start_half <= 1'b0;
    end else if (beat_take) begin
      line_open <= ~segment_end;
      if (!line_open) begin
        line_slot       <= beat_slot;
        line_start_half <= write_address[5];
      end
      if (chunk_end && !to_hold) begin
        line_full <= merged_full;
      end else if (!line_open) begin
        line_full <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_free <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (beat_take && !line_open && write_alloc_onehot[slot]) begin
          write_free[slot] <= 1'b0;
        end else if (wline_free_valid && (wline_free_slot == SLOT_BITS'(slot))) begin
          write_free[slot] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      wchunk_valid     <= 1'b0;
      chunk_open       <= 1'b0;
      wchunk_slot      <= '0;
      wchunk_index     <= '0;
      wchunk_data      <= '0;
      wchunk_strb      <= '0;
      chunk_line_last  <= 1'b0;
      chunk_line       <= '0;
      chunk_burst_last <= 1'b0;
      chunk_id         <= '0;
    end else begin
      if (beat_take) begin
        wchunk_valid <= chunk_end & ~to_hold;
        chunk_open   <= ~chunk_end;
      end else if (wchunk_ready) begin
        wchunk_valid <= 1'b0;
      end

      if (beat_take && !to_hold) begin
        wchunk_slot     <= beat_slot;
        wchunk_index    <= write_address[5:4];
        wchunk_data     <= merged_data;
        wchunk_strb     <= merged_strobe;
        chunk_line_last <= segment_end;
      end

      if (beat_take && segment_end) begin
        chunk_line.write      <= 1'b1;
        chunk_line.masked     <= ~&merged_full;
        chunk_line.row        <= write_address[ADDR_ROW_LSB +: ROW_BITS];
        chunk_line.bank       <= write_address[ADDR_BANK_LSB +: BANK_BITS];
        chunk_line.col        <= write_address[ADDR_COL_LSB +: LINE_COL_BITS];
        chunk_line.start_half <= line_open ? line_start_half : write_address[5];
        chunk_line.line_id    <= {2'(PORT), beat_slot};
        chunk_burst_last      <= beat_last;
        chunk_id              <= write_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (beat_take && to_hold) begin
      hold_valid <= 1'b1;
    end else if (beat_take && revisit) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && to_hold) begin
      hold_index  <= write_address[5:4];
      hold_data   <= merged_data;
      hold_strobe <= merged_strobe;
    end
  end

  // ---------------------------------------------------------------------------
  // Line request and error queue
  // ---------------------------------------------------------------------------
  // A line request joins the queue when its last chunk is taken by the write
  // buffer, and an illegal burst joins it after its last beat, so responses
  // leave in burst order. Room is reserved when the beat is taken.
  logic [2:0] wqueue_count_next;
  logic       wqueue_reserve;

  assign wqueue_reserve = (beat_take & segment_end) | (error_take & beat_last);
  assign wqueue_room    = wqueue_reserved < 3'(WQUEUE_DEPTH);
  assign wqueue_push    = (wchunk_valid & wchunk_ready & chunk_line_last) | (error_take & beat_last);

  always_comb begin
    wqueue_in            = '0;
    wqueue_in.error      = ~(wchunk_valid & wchunk_ready & chunk_line_last);
    wqueue_in.line       = chunk_line;
    wqueue_in.burst_last = chunk_burst_last;
    wqueue_in.id         = wqueue_in.error ? write_id : chunk_id;
  end

  assign wqueue_count_next = wqueue_count + 3'(wqueue_push) - 3'(wqueue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      wqueue_count    <= '0;
      wqueue_reserved <= '0;
    end else begin
      wqueue_count    <= wqueue_count_next;
      wqueue_reserved <= wqueue_reserved + 3'(wqueue_reserve) - 3'(wqueue_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WQUEUE_DEPTH; entry++) begin
      if (wqueue_pop) begin
        if (wqueue_push && (wqueue_count == 3'(entry + 1))) begin
          wqueue_entry[entry] <= wqueue_in;
        end else if (entry < WQUEUE_DEPTH - 1) begin
          wqueue_entry[entry] <= wqueue_entry[(entry + 1) % WQUEUE_DEPTH];
        end
      end else if (wqueue_push && (wqueue_count == 3'(entry))) begin
        wqueue_entry[entry] <= wqueue_in;
      end
    end
  end

  // ===========================================================================
  // Read split
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Read slot table
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]                    slot_live;
  logic [SLOTS-1:0]                    slot_pending;
  logic [SLOTS-1:0]                    slot_tail;
  logic [SLOTS-1:0]                    slot_blocked;
  logic [SLOTS-1:0]                    slot_returned;
  logic [SLOTS-1:0][3:0]               slot_arrived;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     slot_pred;
  logic [SLOTS-1:0][ID_BITS-1:0]       slot_id;
  logic [SLOTS-1:0][5:0]               slot_offset;
  logic [SLOTS-1:0][2:0]               slot_size;
  logic [SLOTS-1:0][5:0]               slot_mask;
  logic [SLOTS-1:0][5:0]               slot_count;
  logic [SLOTS-1:0]                    slot_burst_last;

  // ---------------------------------------------------------------------------
  // Current read burst
  // ---------------------------------------------------------------------------
  logic                 read_active;
  logic                 read_error;
  logic [ID_BITS-1:0]   read_id;
  logic [29:0]          read_address;
  logic [2:0]           read_size;
  logic [11:0]          read_mask;
  logic                 read_fixed;
  logic                 read_in_line;
  logic [8:0]           read_left;
  logic                 read_pred_valid;
  logic [SLOT_BITS-1:0] read_pred;

  logic [5:0]           read_size_mask;
  logic [6:0]           line_beats;
  logic [8:0]           segment_beats;
  logic                 segment_last;
  logic [11:0]          line_step;
  logic [29:0]          segment_next;
  logic [SLOTS-1:0]     read_alloc_onehot;
  logic [SLOT_BITS-1:0] read_alloc;
  logic                 read_emit;
  logic                 error_start;
  logic                 ar_take;
  logic [11:0]          ar_mask;

  assign read_size_mask = (6'd1 << read_size) - 6'd1;
  assign line_beats     = (7'd64 - {1'b0, read_address[5:0] & ~read_size_mask}) >> read_size;

  always_comb begin
    if (read_fixed) begin
      segment_beats = 9'd1;
    end else if (read_in_line || ({2'b00, line_beats} >= read_left)) begin
      segment_beats = read_left;
    end else begin
      segment_beats = {2'b00, line_beats};
    end
  end

  assign segment_last = read_left == segment_beats;
  assign line_step    = {read_address[11:6] + 6'd1, 6'd0};
  assign segment_next = {read_address[29:12], (read_address[11:0] & ~read_mask) | (line_step & read_mask)};

  assign read_alloc_onehot = lowest(~slot_live);
  assign read_alloc        = encode(read_alloc_onehot);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  // Writes and reads take turns. A line request whose burst ends reserves a
  // place for its response first.
  logic               req_write;
  logic               req_burst_last;
  logic [ID_BITS-1:0] req_id;
  logic               last_was_write;
  logic               req_load;
  logic               write_ready;
  logic               read_ready;
  logic               pick_write;
  logic               pick_read;
  logic               bresp_room;
  logic               error_pop;

  assign req_load    = ~req_valid | req_ready;
  assign write_ready = (wqueue_count != 3'd0) & ~wqueue_entry[0].error & (~wqueue_entry[0].burst_last | bresp_room);
  assign read_ready  = read_active & ~read_error & (|(~slot_live));
  assign pick_write  = req_load & write_ready & (~read_ready | ~last_was_write);
  assign pick_read   = req_load & read_ready & ~pick_write;
  assign read_emit   = pick_read;
  assign error_pop   = (wqueue_count != 3'd0) & wqueue_entry[0].error & bresp_room & ~(req_valid & req_write);
  assign wqueue_pop  = pick_write | error_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid      <= 1'b0;
      req            <= '0;
      req_write      <= 1'b0;
      req_burst_last <= 1'b0;
      req_id         <= '0;
      last_was_write <= 1'b0;
    end else if (pick_write) begin
      req_valid      <= 1'b1;
      req            <= wqueue_entry[0].line;
      req_write      <= 1'b1;
      req_burst_last <= wqueue_entry[0].burst_last;
      req_id         <= wqueue_entry[0].id;
      last_was_write <= 1'b1;
    end else if (pick_read) begin
      req_valid          <= 1'b1;
      req.write          <= 1'b0;
      req.masked         <= 1'b0;
      req.row            <= read_address[ADDR_ROW_LSB +: ROW_BITS];
      req.bank           <= read_address[ADDR_BANK_LSB +: BANK_BITS];
      req.col            <= read_address[ADDR_COL_LSB +: LINE_COL_BITS];
      req.start_half     <= read_address[5];
      req.line_id        <= {2'(PORT), read_alloc};
      req_write          <= 1'b0;
      req_burst_last     <= 1'b0;
      last_was_write     <= 1'b0;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst registers and slot allocation
  // ---------------------------------------------------------------------------
  logic                 release_now;
  logic [SLOT_BITS-1:0] release_slot;
  logic [SLOTS-1:0]     pred_match;
  logic                 new_blocked;
  logic                 pred_live;

  assign ar_take = (ar_count != 2'd0) & (~read_active | (read_emit & segment_last) | error_start);
  assign ar_pop  = ar_take;
  assign ar_mask = burst_mask(ar_entry[0].length[3:0], ar_entry[0].size, ar_entry[0].burst);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pred_match[slot] = slot_pending[slot] & slot_tail[slot] & (slot_id[slot] == ar_entry[0].id);
    end
  end

  // The slot found may finish in the same cycle, so the link counts only
  // while that slot is still pending.
  assign pred_live   = read_pred_valid & slot_pending[read_pred];
  assign new_blocked = pred_live & ~(release_now & (release_slot == read_pred));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active     <= 1'b0;
      read_pred_valid <= 1'b0;
      read_pred       <= '0;
    end else begin
      if (ar_take) begin
        read_active <= 1'b1;
      end else if ((read_emit && segment_last) || error_start) begin
        read_active <= 1'b0;
      end

      // The burst waits behind the youngest unfinished slot of its ID, which
      // may be the slot allocated in this very cycle.
      if (ar_take) begin
        if (read_emit && (read_id == ar_entry[0].id)) begin
          read_pred_valid <= 1'b1;
          read_pred       <= read_alloc;
        end else begin
          read_pred_valid <= |pred_match;
          read_pred       <= encode(pred_match);
        end
      end else if (read_emit) begin
        read_pred_valid <= 1'b1;
        read_pred       <= read_alloc;
      end else if (release_now && (release_slot == read_pred)) begin
        read_pred_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_error   <= burst_illegal(ar_entry[0].address[11:0], ar_entry[0].length, ar_entry[0].size, ar_entry[0].burst);
      read_id      <= ar_entry[0].id;
      read_address <= ar_entry[0].address;
      read_size    <= ar_entry[0].size;
      read_mask    <= ar_mask;
      read_fixed   <= ar_entry[0].burst == BURST_FIXED;
      read_in_line <= (ar_entry[0].burst == BURST_WRAP) && (ar_mask[11:6] == 6'd0);
      read_left    <= {1'b0, ar_entry[0].length} + 9'd1;
    end else if (read_emit) begin
      read_address <= segment_next;
      read_left    <= read_left - segment_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (read_emit) begin
      slot_id[read_alloc]         <= read_id;
      slot_offset[read_alloc]     <= read_address[5:0];
      slot_size[read_alloc]       <= read_size;
      slot_mask[read_alloc]       <= read_in_line ? read_mask[5:0] : 6'h3F;
      slot_count[read_alloc]      <= 6'(segment_beats - 9'd1);
      slot_burst_last[read_alloc] <= segment_last;
      slot_pred[read_alloc]       <= read_pred;
    end
  end

  // ===========================================================================
  // Read return
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Line being returned
  // ---------------------------------------------------------------------------
  logic                 current_valid;
  logic                 current_error;
  logic [SLOT_BITS-1:0] current_slot;
  logic [5:0]           current_offset;
  logic [2:0]           current_size;
  logic [5:0]           current_mask;
  logic [8:0]           current_left;
  logic                 current_burst_last;
  logic [ID_BITS-1:0]   current_id;

  // Beat read register
  logic                 request_error;
  logic [ID_BITS-1:0]   request_id;
  logic                 request_last;
  logic                 request_done;
  logic                 request_leave;

  // Beats from the request register to the AXI handshake
  logic [2:0]           return_used;
  logic                 return_pop;

  logic [SLOTS-1:0]     eligible;
  logic [SLOTS-1:0]     eligible_upper;
  logic [SLOTS-1:0]     candidate_onehot;
  logic                 candidate_valid;
  logic [SLOT_BITS-1:0] candidate;
  logic                 candidate_usable;
  logic                 arrival_usable;
  logic                 pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic [SLOT_BITS-1:0] last_pick;
  logic                 can_issue;
  logic                 current_ready;
  logic                 issue_current;
  logic                 issue_pick;

  // ---------------------------------------------------------------------------
  // Next line to return
  // ---------------------------------------------------------------------------
  // The round robin over slots whose first chunk is in runs a cycle ahead
  // from registered state. A line whose first chunk is being reported in this
  // cycle is taken directly when no candidate waits, which saves the cycle
  // that the return path cannot spare.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      eligible[slot] = slot_pending[slot] & ~slot_blocked[slot] & slot_arrived[slot][slot_offset[slot][5:4]] &
                       ~(current_valid & (current_slot == SLOT_BITS'(slot)));
    end
  end

  assign eligible_upper   = eligible & ~((SLOTS'(2) << last_pick) - SLOTS'(1));
  assign candidate_onehot = lowest((|eligible_upper) ? eligible_upper : eligible);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else begin
      candidate_valid <= |eligible;
      candidate       <= encode(candidate_onehot);
    end
  end

  // A candidate picked in the last cycle as a one-beat line is no longer pending.
  assign candidate_usable = candidate_valid & slot_pending[candidate];
  assign arrival_usable   = rchunk_valid & slot_pending[rchunk_slot] & ~slot_blocked[rchunk_slot] &
                            (slot_offset[rchunk_slot][5:4] == rchunk_index);
  assign pick_valid       = candidate_usable | arrival_usable;
  assign pick_slot        = candidate_usable ? candidate : rchunk_slot;

  assign request_leave = (rread_valid & rread_ready) | request_error;
  assign can_issue     = (return_used < 3'(RETURN_DEPTH)) & (~rread_valid | rread_ready);
  assign current_ready = current_error | slot_arrived[current_slot][current_offset[5:4]] |
                         (rchunk_valid & (rchunk_slot == current_slot) & (rchunk_index == current_offset[5:4]));
  assign issue_current = current_valid & can_issue & current_ready;
  assign issue_pick    = ~current_valid & can_issue & pick_valid;
  assign error_start   = ~current_valid & can_issue & ~pick_valid & read_active & read_error & ~pred_live;

  assign release_now  = (issue_current & ~current_error & (current_left == 9'd1)) |
                        (issue_pick & (slot_count[pick_slot] == 6'd0));
  assign release_slot = issue_current ? current_slot : pick_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_error <= 1'b0;
      current_slot  <= '0;
      last_pick     <= '0;
    end else if (issue_current) begin
      current_valid <= current_left != 9'd1;
    end else if (issue_pick) begin
      current_valid <= slot_count[pick_slot] != 6'd0;
      current_error <= 1'b0;
      current_slot  <= pick_slot;
      last_pick     <= pick_slot;
    end else if (error_start) begin
      current_valid <= read_left != 9'd1;
      current_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_current) begin
      current_offset <= next_offset(current_offset, current_size, current_mask);
      current_left   <= current_left - 9'd1;
    end else if (issue_pick) begin
      current_offset     <= next_offset(slot_offset[pick_slot], slot_size[pick_slot], slot_mask[pick_slot]);
      current_size       <= slot_size[pick_slot];
      current_mask       <= slot_mask[pick_slot];
      current_left       <= {3'b000, slot_count[pick_slot]};
      current_burst_last <= slot_burst_last[pick_slot];
      current_id         <= slot_id[pick_slot];
    end else if (error_start) begin
      current_left       <= read_left - 9'd1;
      current_burst_last <= 1'b1;
      current_id         <= read_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat read register
  // ---------------------------------------------------------------------------
  // An error beat reads nothing and passes through in one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      rread_valid   <= 1'b0;
      request_error <= 1'b0;
      rread_slot    <= '0;
      rread_index   <= '0;
      request_id    <= '0;
      request_last  <= 1'b0;
      request_done  <= 1'b0;
    end else if (issue_current) begin
      rread_valid   <= ~current_error;
      request_error <= current_error;
      rread_slot    <= current_slot;
      rread_index   <= current_offset[5:4];
      request_id    <= current_id;
      request_last  <= current_burst_last & (current_left == 9'd1);
      request_done  <= ~current_error & (current_left == 9'd1);
    end else if (issue_pick) begin
      rread_valid   <= 1'b1;
      request_error <= 1'b0;
      rread_slot    <= pick_slot;
      rread_index   <= slot_offset[pick_slot][5:4];
      request_id    <= slot_id[pick_slot];
      request_last  <= slot_burst_last[pick_slot] & (slot_count[pick_slot] == 6'd0);
      request_done  <= slot_count[pick_slot] == 6'd0;
    end else if (error_start) begin
      rread_valid   <= 1'b0;
      request_error <= 1'b1;
      request_id    <= read_id;
      request_last  <= read_left == 9'd1;
      request_done  <= 1'b0;
    end else if (request_leave) begin
      rread_valid   <= 1'b0;
      request_error <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat read latency
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                 valid;
    logic                 error;
    logic [ID_BITS-1:0]   id;
    logic                 last;
    logic                 done;
    logic [SLOT_BITS-1:0] slot;
  } flight_t;

  flight_t flight [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        flight[stage] <= '0;
      end
    end else begin
      flight[0] <= '{valid: request_leave, error: request_error, id: request_id,
                     last: request_last, done: request_done, slot: rread_slot};
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        flight[stage] <= flight[stage - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return queue, head is the R register
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0]         data;
    logic [ID_BITS-1:0]   id;
    logic [1:0]           response;
    logic                 last;
    logic                 done;
    logic [SLOT_BITS-1:0] slot;
  } return_t;

  return_t    return_head;
  return_t    return_body [RETURN_DEPTH-1];
  return_t    return_in;
  logic [1:0] body_write;
  logic [1:0] body_read;
  logic       body_empty;
  logic       body_advance;
  logic       return_push;
  logic       return_issue;

  assign return_push  = flight[READ_LATENCY-1].valid;
  assign return_issue = issue_current | issue_pick | error_start;
  assign return_pop   = rvalid & rready;
  assign body_empty   = body_write == body_read;
  assign body_advance = return_pop & (~body_empty | return_push);

  always_comb begin
    return_in.data     = flight[READ_LATENCY-1].error ? 128'd0 : rread_data;
    return_in.id       = flight[READ_LATENCY-1].id;
    return_in.response = (flight[READ_LATENCY-1].error | rread_data_error) ? RESP_SLVERR : RESP_OKAY;
    return_in.last     = flight[READ_LATENCY-1].last;
    return_in.done     = flight[READ_LATENCY-1].done;
    return_in.slot     = flight[READ_LATENCY-1].slot;
  end

  // A beat behind a full R register is always written into the body, so that
  // rready steers only the R register and the read pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      body_write  <= '0;
      body_read   <= '0;
      return_used <= '0;
      rvalid      <= 1'b0;
    end else begin
      body_write  <= body_write + 2'(return_push & rvalid);
      body_read   <= body_read + 2'(body_advance);
      return_used <= return_used + 3'(return_issue) - 3'(return_pop);
      if (return_pop) begin
        rvalid <= ~body_empty | return_push;
      end else if (return_push) begin
        rvalid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_push && rvalid) begin
      return_body[body_write[0]] <= return_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_head <= '0;
    end else if (return_pop) begin
      return_head <= body_empty ? return_in : return_body[body_read[0]];
    end else if (!rvalid) begin
      return_head <= return_in;
    end
  end

  assign rdata = return_head.data;
  assign rid   = return_head.id;
  assign rresp = return_head.response;
  assign rlast = return_head.last;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  // A slot is freed once its last beat has left on R and all four chunks of
  // its line are in, so that no late chunk can land in a reused slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_live     <= '0;
      slot_pending  <= '0;
      slot_tail     <= '0;
      slot_blocked  <= '0;
      slot_returned <= '0;
      slot_arrived  <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (read_emit && (read_alloc == SLOT_BITS'(slot))) begin
          slot_live[slot]     <= 1'b1;
          slot_pending[slot]  <= 1'b1;
          slot_tail[slot]     <= 1'b1;
          slot_blocked[slot]  <= new_blocked;
          slot_returned[slot] <= 1'b0;
          slot_arrived[slot]  <= 4'b0000;
        end else begin
          if (slot_live[slot] && slot_returned[slot] && (&slot_arrived[slot])) begin
            slot_live[slot]     <= 1'b0;
            slot_returned[slot] <= 1'b0;
          end else if (return_pop && return_head.done && (return_head.slot == SLOT_BITS'(slot))) begin
            slot_returned[slot] <= 1'b1;
          end

          if (release_now && (release_slot == SLOT_BITS'(slot))) begin
            slot_pending[slot] <= 1'b0;
            slot_tail[slot]    <= 1'b0;
          end else if (read_emit && read_pred_valid && (read_pred == SLOT_BITS'(slot))) begin
            slot_tail[slot] <= 1'b0;
          end

          if (release_now && (slot_pred[slot] == release_slot)) begin
            slot_blocked[slot] <= 1'b0;
          end

          if (rchunk_valid && (rchunk_slot == SLOT_BITS'(slot))) begin
            slot_arrived[slot][rchunk_index] <= 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Write response
  // ===========================================================================
  // A burst's response is raised one cycle after its last line request left
  // the request register, which is the cycle after the crossbar placed it in
  // its bank queue.
  logic               bresp_stage_valid;
  logic [ID_BITS-1:0] bresp_stage_id;
  logic [1:0]         bresp_stage_resp;
  logic [1:0]         bresp_used;
  logic [1:0]         bresp_count;
  logic               bresp_pop;
  logic               bresp_reserve;
  logic [ID_BITS-1:0] bresp_id [BRESP_DEPTH];
  logic [1:0]         bresp_code [BRESP_DEPTH];

  assign bresp_room    = bresp_used < 2'(BRESP_DEPTH);
  assign bresp_pop     = bvalid & bready;
  assign bresp_reserve = (pick_write & wqueue_entry[0].burst_last) | error_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      bresp_stage_valid <= 1'b0;
      bresp_stage_id    <= '0;
      bresp_stage_resp  <= RESP_OKAY;
    end else if (req_valid && req_ready && req_write && req_burst_last) begin
      bresp_stage_valid <= 1'b1;
      bresp_stage_id    <= req_id;
      bresp_stage_resp  <= RESP_OKAY;
    end else if (error_pop) begin
      bresp_stage_valid <= 1'b1;
      bresp_stage_id    <= wqueue_entry[0].id;
      bresp_stage_resp  <= RESP_SLVERR;
    end else begin
      bresp_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bresp_used  <= '0;
      bresp_count <= '0;
      bvalid      <= 1'b0;
    end else begin
      bresp_used  <= bresp_used + 2'(bresp_reserve) - 2'(bresp_pop);
      bresp_count <= bresp_count + 2'(bresp_stage_valid) - 2'(bresp_pop);
      bvalid      <= (bresp_count + 2'(bresp_stage_valid) - 2'(bresp_pop)) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bresp_id[0]   <= '0;
      bresp_code[0] <= RESP_OKAY;
    end else if (bresp_pop) begin
      bresp_id[0]   <= (bresp_count == 2'd2) ? bresp_id[1] : bresp_stage_id;
      bresp_code[0] <= (bresp_count == 2'd2) ? bresp_code[1] : bresp_stage_resp;
    end else if (bresp_stage_valid && (bresp_count == 2'd0)) begin
      bresp_id[0]   <= bresp_stage_id;
      bresp_code[0] <= bresp_stage_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (bresp_stage_valid) begin
      bresp_id[1]   <= bresp_stage_id;
      bresp_code[1] <= bresp_stage_resp;
    end
  end

  assign bid   = bresp_id[0];
  assign bresp = bresp_code[0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_wlast_on_count: assert property (@(posedge clk) disable iff (reset)
    w_pop |-> (w_entry[0].last == beat_last));

  a_read_latency: assert property (@(posedge clk) disable iff (reset)
    rread_data_valid == (flight[READ_LATENCY-1].valid & ~flight[READ_LATENCY-1].error));

  a_return_room: assert property (@(posedge clk) disable iff (reset)
    2'(body_write - body_read) <= 2'(RETURN_DEPTH - 1));

endmodule
