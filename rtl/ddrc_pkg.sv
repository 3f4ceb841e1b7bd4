// =============================================================================
// ddrc_pkg.sv  shared types, encodings and sizes of the controller
// =============================================================================

package ddrc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PORTS          = 4;
  localparam int BANKS          = 8;
  localparam int ROW_BITS       = 16;
  localparam int LINE_COL_BITS  = 5;   // line within a 2 KB page
  localparam int BANK_BITS      = 3;
  localparam int ID_BITS        = 6;
  localparam int SLOT_BITS      = 5;   // buffer line within a port
  localparam int LINE_ID_BITS   = 7;   // {port, slot}
  localparam int BEATS_PER_LINE = 4;   // 16-byte beats in a 64-byte line
  localparam int CANDIDATES     = BANKS + 1;
  localparam int STAMP_BITS     = 12;  // arrival stamp for oldest-first order

  // ---------------------------------------------------------------------------
  // Address map of a 64-byte line (AXI byte address)
  // ---------------------------------------------------------------------------
  //   [5:0]   byte within the line
  //   [10:6]  line within the page (column C[9:5])
  //   [13:11] bank
  //   [29:14] row
  //   [31:30] not decoded
  localparam int ADDR_COL_LSB  = 6;
  localparam int ADDR_BANK_LSB = 11;
  localparam int ADDR_ROW_LSB  = 14;

  // ---------------------------------------------------------------------------
  // Issued command kinds
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    CMD_NOP     = 4'd0,
    CMD_ACT     = 4'd1,   // two-part
    CMD_PRE     = 4'd2,   // one-part, one bank
    CMD_PREA    = 4'd3,   // one-part, all banks
    CMD_RD      = 4'd4,   // two-part, RD-1 + CAS-2
    CMD_WR      = 4'd5,   // two-part, WR-1 + CAS-2
    CMD_MWR     = 4'd6,   // two-part, MWR-1 + CAS-2
    CMD_REFPB   = 4'd7,   // one-part, one bank
    CMD_MRW     = 4'd8,   // two-part, MRW-1 + MRW-2
    CMD_ZQSTART = 4'd9,   // one-part MPC
    CMD_ZQLATCH = 4'd10   // one-part MPC
  } cmd_kind_t;

  function automatic logic is_two_part(input cmd_kind_t kind);
    return (kind == CMD_ACT) || (kind == CMD_RD) || (kind == CMD_WR) ||
           (kind == CMD_MWR) || (kind == CMD_MRW);
  endfunction

  function automatic logic is_column(input cmd_kind_t kind);
    return (kind == CMD_RD) || (kind == CMD_WR) || (kind == CMD_MWR);
  endfunction

  // ---------------------------------------------------------------------------
  // Line request, from a port through the crossbar into a bank queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                     write;
    logic                     masked;    // some strobe of the line is clear
    logic [ROW_BITS-1:0]      row;
    logic [BANK_BITS-1:0]     bank;
    logic [LINE_COL_BITS-1:0] col;
    logic                     start_half;  // BL16 that holds the first beat, issued first
    logic [LINE_ID_BITS-1:0]  line_id;     // write or read buffer line {port, slot}
  } line_req_t;

  // ---------------------------------------------------------------------------
  // Command issued by the arbiter, broadcast to every unit
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                     valid;
    cmd_kind_t                kind;
    logic [BANK_BITS-1:0]     bank;
    logic [ROW_BITS-1:0]      row;       // ACT
    logic [LINE_COL_BITS-1:0] col;       // column commands
    logic                     half;      // column commands: BL16 of the line, C[4]
    logic                     final_col; // column commands: the entry's second and last BL16
    logic [LINE_ID_BITS-1:0]  line_id;   // column commands
    logic [5:0]               mr_addr;   // MRW
    logic [7:0]               mr_data;   // MRW
  } issue_t;

  // ---------------------------------------------------------------------------
  // Timing parameters, all in ctl_clk cycles unless named otherwise
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  t_rcd;
    logic [7:0]  t_rp;
    logic [7:0]  t_ras;
    logic [7:0]  t_rrd;
    logic [7:0]  t_faw;
    logic [7:0]  t_wtr;      // end of write command to read command, any bank
    logic [7:0]  t_rtw;      // read command to write command, any bank
    logic [7:0]  t_ccd;
    logic [7:0]  t_ccdmw;    // masked write to masked write, same bank
    logic [7:0]  t_rtp;      // read to precharge, same bank
    logic [7:0]  t_wtp;      // write to precharge, same bank
    logic [7:0]  t_ppd;
    logic [7:0]  t_rfcpb;
    logic [7:0]  t_pbr2pbr;
    logic [7:0]  t_mrw;      // MRW to any command
    logic [7:0]  t_zqlat;
    logic [15:0] t_refipb;
    logic [15:0] t_zqcal;
    logic [15:0] zq_interval;  // in units of 1024 ctl_clk cycles
    logic [7:0]  age_cap;
    logic [3:0]  wr_lat;     // dfi_clk cycles from WR-1 to dfi_wrdata_en
    logic [3:0]  rd_en_lat;  // dfi_clk cycles from RD-1 to dfi_rddata_en
    logic [15:0] init_reset_cycles;  // dfi_reset_n low, in units of 1024 ctl_clk
    logic [15:0] init_cke_cycles;    // dfi_reset_n high to CKE high, in units of 1024
    logic [15:0] init_mrw_cycles;    // CKE high to first MRW, in units of 64
  } timing_t;

  // ---------------------------------------------------------------------------
  // SEC-DED (72,64) parity-check matrix
  // ---------------------------------------------------------------------------
  // Data columns 0 to 55 are the 56 weight-3 bytes in ascending order, and
  // columns 56 to 63 are 8'h1F rotated left by 0 to 7. Every row then covers
  // exactly 26 data bits, which keeps the XOR trees equal in depth.
  localparam int SECDED_DATA_BITS  = 64;
  localparam int SECDED_CHECK_BITS = 8;

  function automatic logic [SECDED_CHECK_BITS-1:0][SECDED_DATA_BITS-1:0] secded_rows();
    logic [SECDED_CHECK_BITS-1:0][SECDED_DATA_BITS-1:0] rows;
    logic [7:0] value;
    int column;
    int weight;
    rows = '0;
    column = 0;
    for (int candidate = 0; candidate < 256; candidate++) begin
      value = candidate[7:0];
      weight = 0;
      for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
        weight = weight + int'(value[row]);
      end
      if (weight == 3) begin
        for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
          rows[row][column] = value[row];
        end
        column = column + 1;
      end
    end
    for (int rotation = 0; rotation < 8; rotation++) begin
      for (int row = 0; row < SECDED_CHECK_BITS; row++) begin
        rows[row][56 + rotation] = (((row - rotation + 8) % 8) < 5);
      end
    end
    return rows;
  endfunction

  localparam logic [SECDED_CHECK_BITS-1:0][SECDED_DATA_BITS-1:0] SECDED_ROWS = secded_rows();

endpackage
