// =============================================================================
// write_buffer.sv  two-bank write data buffer with SEC-DED
// =============================================================================

module write_buffer
  import ddrc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    fill_valid,
  input  logic [LINE_ID_BITS-1:0] fill_line_id,
  input  logic [1:0]              fill_index,
  input  logic [127:0]            fill_data,
  input  logic [15:0]             fill_strb,
  output logic                    fill_ready,

  input  logic                    drain_valid,
  input  logic [LINE_ID_BITS-1:0] drain_line_id,
  input  logic [1:0]              drain_index,
  input  logic                    drain_last,
  output logic                    drain_data_valid,
  output logic [127:0]            drain_data,
  output logic [15:0]             drain_strb,
  output logic                    drain_written,

  output logic                    wline_free_valid,
  output logic [LINE_ID_BITS-1:0] wline_free_line_id,

  output logic                    ecc_corrected,
  output logic                    ecc_uncorrected
);

  localparam int LINES = 1 << LINE_ID_BITS;

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  logic                    fill_accept;
  logic                    fill_valid_q;
  logic [LINE_ID_BITS-1:0] fill_line_id_q;
  logic [1:0]              fill_index_q;
  logic [127:0]            fill_data_q;
  logic [15:0]             fill_strb_q;

  logic                    drain_valid_q;
  logic [LINE_ID_BITS-1:0] drain_line_id_q;
  logic [1:0]              drain_index_q;
  logic                    drain_last_q;

  // Both requests are registered before their SRAM turn, so a drain presented
  // in a cycle takes the bank that a fill accepted in the same cycle would use.
  assign fill_ready  = ~(drain_valid & (drain_index[0] == fill_index[0]));
  assign fill_accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q   <= 1'b0;
      fill_line_id_q <= '0;
      fill_index_q   <= '0;
      fill_data_q    <= '0;
      fill_strb_q    <= '0;
    end else begin
      fill_valid_q <= fill_accept;
      if (fill_accept) begin
        fill_line_id_q <= fill_line_id;
        fill_index_q   <= fill_index;
        fill_data_q    <= fill_data;
        fill_strb_q    <= fill_strb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid_q   <= 1'b0;
      drain_line_id_q <= '0;
      drain_index_q   <= '0;
      drain_last_q    <= 1'b0;
    end else begin
      drain_valid_q <= drain_valid;
      if (drain_valid) begin
        drain_line_id_q <= drain_line_id;
        drain_index_q   <= drain_index;
        drain_last_q    <= drain_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------
  logic [15:0] fill_check;

  secded_encode u_encode_low (
    .data  (fill_data_q[63:0]),
    .check (fill_check[7:0])
  );

  secded_encode u_encode_high (
    .data  (fill_data_q[127:64]),
    .check (fill_check[15:8])
  );

  // ---------------------------------------------------------------------------
  // SRAM banks
  // ---------------------------------------------------------------------------
  logic [1:0][127:0] bank_read_data;
  logic [1:0][31:0]  bank_read_side;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_fill;
    logic       bank_drain;
    logic       bank_access;
    logic       bank_clk;
    logic [7:0] address;

    assign bank_fill   = fill_valid_q & (fill_index_q[0] == 1'(bank));
    assign bank_drain  = drain_valid_q & (drain_index_q[0] == 1'(bank));
    assign bank_access = bank_fill | bank_drain;
    assign address     = bank_fill ? {fill_line_id_q, fill_index_q[1]} : {drain_line_id_q, drain_index_q[1]};

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_access | reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_256x128 u_data (
      .clk        (bank_clk),
      .enable     (bank_access),
      .write      (bank_fill),
      .address    (address),
      .write_data (fill_data_q),
      .read_data  (bank_read_data[bank])
    );

    sram_256x32 u_side (
      .clk        (bank_clk),
      .enable     (bank_access),
      .write      (bank_fill),
      .address    (address),
      .write_data ({fill_check, fill_strb_q}),
      .read_data  (bank_read_side[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Chunk-written mask
  // ---------------------------------------------------------------------------
  logic [LINES-1:0][3:0] chunk_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_written <= '0;
    end else begin
      if (drain_valid_q & drain_last_q) begin
        chunk_written[drain_line_id_q] <= 4'b0000;
      end
      if (fill_valid_q) begin
        chunk_written[fill_line_id_q][fill_index_q] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line free
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      wline_free_valid   <= 1'b0;
      wline_free_line_id <= '0;
    end else begin
      wline_free_valid   <= drain_valid_q & drain_last_q;
      wline_free_line_id <= drain_line_id_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // Drain data leaves four cycles after its request: request register, SRAM
  // turn, raw register, corrected register.
  logic         read_valid_q;
  logic         read_bank_q;
  logic         read_written_q;
  logic         raw_valid_q;
  logic         raw_written_q;
  logic [127:0] raw_data_q;
  logic [31:0]  raw_side_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q   <= 1'b0;
      read_bank_q    <= 1'b0;
      read_written_q <= 1'b0;
    end else begin
      read_valid_q <= drain_valid_q;
      if (drain_valid_q) begin
        read_bank_q    <= drain_index_q[0];
        read_written_q <= chunk_written[drain_line_id_q][drain_index_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid_q   <= 1'b0;
      raw_written_q <= 1'b0;
      raw_data_q    <= '0;
      raw_side_q    <= '0;
    end else begin
      raw_valid_q <= read_valid_q;
      if (read_valid_q) begin
        raw_written_q <= read_written_q;
        raw_data_q    <= bank_read_data[read_bank_q];
        raw_side_q    <= bank_read_side[read_bank_q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check and correct
  // ---------------------------------------------------------------------------
  logic [127:0] corrected;
  logic [1:0]   single_error;
  logic [1:0]   double_error;

  secded_decode u_decode_low (
    .data         (raw_data_q[63:0]),
    .check        (raw_side_q[23:16]),
    .corrected    (corrected[63:0]),
    .single_error (single_error[0]),
    .double_error (double_error[0])
  );

  secded_decode u_decode_high (
    .data         (raw_data_q[127:64]),
    .check        (raw_side_q[31:24]),
    .corrected    (corrected[127:64]),
    .single_error (single_error[1]),
    .double_error (double_error[1])
  );

  // A chunk that was never filled drains with every byte masked, and its
  // stale check bits are not counted as errors.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_data_valid <= 1'b0;
      drain_data       <= '0;
      drain_strb       <= '0;
      drain_written    <= 1'b0;
      ecc_corrected    <= 1'b0;
      ecc_uncorrected  <= 1'b0;
    end else begin
      drain_data_valid <= raw_valid_q;
      ecc_corrected    <= raw_valid_q & raw_written_q & (|single_error);
      ecc_uncorrected  <= raw_valid_q & raw_written_q & (|double_error);
      if (raw_valid_q) begin
        drain_data    <= corrected;
        drain_strb    <= raw_written_q ? raw_side_q[15:0] : 16'h0000;
        drain_written <= raw_written_q;
      end
    end
  end

endmodule
