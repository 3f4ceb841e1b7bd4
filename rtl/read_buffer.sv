// =============================================================================
// read_buffer.sv  two-bank read data buffer with SEC-DED
// =============================================================================

module read_buffer
  import ddrc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    fill_valid,
  input  logic [LINE_ID_BITS-1:0] fill_line_id,
  input  logic [1:0]              fill_index,
  input  logic [127:0]            fill_data,

  output logic                    rchunk_valid,
  output logic [LINE_ID_BITS-1:0] rchunk_line_id,
  output logic [1:0]              rchunk_index,

  input  logic                    rread_valid,
  input  logic [LINE_ID_BITS-1:0] rread_line_id,
  input  logic [1:0]              rread_index,
  output logic                    rread_ready,

  output logic                    rdata_valid,
  output logic [LINE_ID_BITS-1:0] rdata_line_id,
  output logic [127:0]            rdata,
  output logic                    rdata_error,

  output logic                    ecc_corrected,
  output logic                    ecc_uncorrected
);

  // ---------------------------------------------------------------------------
  // Check bits
  // ---------------------------------------------------------------------------
  logic [15:0] fill_check;

  secded_encode u_encode_low (
    .data  (fill_data[63:0]),
    .check (fill_check[7:0])
  );

  secded_encode u_encode_high (
    .data  (fill_data[127:64]),
    .check (fill_check[15:8])
  );

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------
  // A fill is never stalled, so a beat read waits whenever it wants the bank
  // that is being filled in the same cycle.
  logic rread_accept;

  assign rread_ready  = ~(fill_valid & (fill_index[0] == rread_index[0]));
  assign rread_accept = rread_valid & rread_ready;

  // ---------------------------------------------------------------------------
  // SRAM banks
  // ---------------------------------------------------------------------------
  logic [1:0][127:0] bank_read_data;
  logic [1:0][31:0]  bank_read_side;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_fill;
    logic       bank_read;
    logic       bank_access;
    logic       bank_clk;
    logic [7:0] address;

    assign bank_fill   = fill_valid & (fill_index[0] == 1'(bank));
    assign bank_read   = rread_accept & (rread_index[0] == 1'(bank));
    assign bank_access = bank_fill | bank_read;
    assign address     = bank_fill ? {fill_line_id, fill_index[1]} : {rread_line_id, rread_index[1]};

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
      .write_data (fill_data),
      .read_data  (bank_read_data[bank])
    );

    // The upper half of the side word is spare and written as zero.
    sram_256x32 u_side (
      .clk        (bank_clk),
      .enable     (bank_access),
      .write      (bank_fill),
      .address    (address),
      .write_data ({16'h0000, fill_check}),
      .read_data  (bank_read_side[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Chunk arrival
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      rchunk_valid   <= 1'b0;
      rchunk_line_id <= '0;
      rchunk_index   <= '0;
    end else begin
      rchunk_valid   <= fill_valid;
      rchunk_line_id <= fill_line_id;
      rchunk_index   <= fill_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic                    read_valid_q;
  logic                    read_bank_q;
  logic [LINE_ID_BITS-1:0] read_line_id_q;
  logic                    raw_valid_q;
  logic [LINE_ID_BITS-1:0] raw_line_id_q;
  logic [127:0]            raw_data_q;
  logic [15:0]             raw_check_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q   <= 1'b0;
      read_bank_q    <= 1'b0;
      read_line_id_q <= '0;
    end else begin
      read_valid_q <= rread_accept;
      if (rread_accept) begin
        read_bank_q    <= rread_index[0];
        read_line_id_q <= rread_line_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid_q   <= 1'b0;
      raw_line_id_q <= '0;
      raw_data_q    <= '0;
      raw_check_q   <= '0;
    end else begin
      raw_valid_q <= read_valid_q;
      if (read_valid_q) begin
        raw_line_id_q <= read_line_id_q;
        raw_data_q    <= bank_read_data[read_bank_q];
        raw_check_q   <= bank_read_side[read_bank_q][15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check and correct
  // ---------------------------------------------------------------------------
  // The corrected beat is not registered here. It is taken by the port's R
  // register two cycles after the read was accepted, which keeps the return
  // path within its cycle budget.
  logic [1:0] single_error;
  logic [1:0] double_error;

  secded_decode u_decode_low (
    .data         (raw_data_q[63:0]),
    .check        (raw_check_q[7:0]),
    .corrected    (rdata[63:0]),
    .single_error (single_error[0]),
    .double_error (double_error[0])
  );

  secded_decode u_decode_high (
    .data         (raw_data_q[127:64]),
    .check        (raw_check_q[15:8]),
    .corrected    (rdata[127:64]),
    .single_error (single_error[1]),
    .double_error (double_error[1])
  );

  assign rdata_valid   = raw_valid_q;
  assign rdata_line_id = raw_line_id_q;
  assign rdata_error   = |double_error;

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected   <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      ecc_corrected   <= raw_valid_q & (|single_error);
      ecc_uncorrected <= raw_valid_q & (|double_error);
    end
  end

endmodule
