// =============================================================================
// ddrc.sv  four-port LPDDR4 channel controller top level
// =============================================================================

module ddrc
  import ddrc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  // AXI port 0
  input  logic [5:0]   axi0_awid,
  input  logic [31:0]  axi0_awaddr,
  input  logic [7:0]   axi0_awlen,
  input  logic [2:0]   axi0_awsize,
  input  logic [1:0]   axi0_awburst,
  input  logic         axi0_awvalid,
  output logic         axi0_awready,
  input  logic [127:0] axi0_wdata,
  input  logic [15:0]  axi0_wstrb,
  input  logic         axi0_wlast,
  input  logic         axi0_wvalid,
  output logic         axi0_wready,
  output logic [5:0]   axi0_bid,
  output logic [1:0]   axi0_bresp,
  output logic         axi0_bvalid,
  input  logic         axi0_bready,
  input  logic [5:0]   axi0_arid,
  input  logic [31:0]  axi0_araddr,
  input  logic [7:0]   axi0_arlen,
  input  logic [2:0]   axi0_arsize,
  input  logic [1:0]   axi0_arburst,
  input  logic         axi0_arvalid,
  output logic         axi0_arready,
  output logic [127:0] axi0_rdata,
  output logic [5:0]   axi0_rid,
  output logic [1:0]   axi0_rresp,
  output logic         axi0_rlast,
  output logic         axi0_rvalid,
  input  logic         axi0_rready,

  // AXI port 1
  input  logic [5:0]   axi1_awid,
  input  logic [31:0]  axi1_awaddr,
  input  logic [7:0]   axi1_awlen,
  input  logic [2:0]   axi1_awsize,
  input  logic [1:0]   axi1_awburst,
  input  logic         axi1_awvalid,
  output logic         axi1_awready,
  input  logic [127:0] axi1_wdata,
  input  logic [15:0]  axi1_wstrb,
  input  logic         axi1_wlast,
  input  logic         axi1_wvalid,
  output logic         axi1_wready,
  output logic [5:0]   axi1_bid,
  output logic [1:0]   axi1_bresp,
  output logic         axi1_bvalid,
  input  logic         axi1_bready,
  input  logic [5:0]   axi1_arid,
  input  logic [31:0]  axi1_araddr,
  input  logic [7:0]   axi1_arlen,
  input  logic [2:0]   axi1_arsize,
  input  logic [1:0]   axi1_arburst,
  input  logic         axi1_arvalid,
  output logic         axi1_arready,
  output logic [127:0] axi1_rdata,
  output logic [5:0]   axi1_rid,
  output logic [1:0]   axi1_rresp,
  output logic         axi1_rlast,
  output logic         axi1_rvalid,
  input  logic         axi1_rready,

  // AXI port 2
  input  logic [5:0]   axi2_awid,
  input  logic [31:0]  axi2_awaddr,
  input  logic [7:0]   axi2_awlen,
  input  logic [2:0]   axi2_awsize,
  input  logic [1:0]   axi2_awburst,
  input  logic         axi2_awvalid,
  output logic         axi2_awready,
  input  logic [127:0] axi2_wdata,
  input  logic [15:0]  axi2_wstrb,
  input  logic         axi2_wlast,
  input  logic         axi2_wvalid,
  output logic         axi2_wready,
  output logic [5:0]   axi2_bid,
  output logic [1:0]   axi2_bresp,
  output logic         axi2_bvalid,
  input  logic         axi2_bready,
  input  logic [5:0]   axi2_arid,
  input  logic [31:0]  axi2_araddr,
  input  logic [7:0]   axi2_arlen,
  input  logic [2:0]   axi2_arsize,
  input  logic [1:0]   axi2_arburst,
  input  logic         axi2_arvalid,
  output logic         axi2_arready,
  output logic [127:0] axi2_rdata,
  output logic [5:0]   axi2_rid,
  output logic [1:0]   axi2_rresp,
  output logic         axi2_rlast,
  output logic         axi2_rvalid,
  input  logic         axi2_rready,

  // AXI port 3
  input  logic [5:0]   axi3_awid,
  input  logic [31:0]  axi3_awaddr,
  input  logic [7:0]   axi3_awlen,
  input  logic [2:0]   axi3_awsize,
  input  logic [1:0]   axi3_awburst,
  input  logic         axi3_awvalid,
  output logic         axi3_awready,
  input  logic [127:0] axi3_wdata,
  input  logic [15:0]  axi3_wstrb,
  input  logic         axi3_wlast,
  input  logic         axi3_wvalid,
  output logic         axi3_wready,
  output logic [5:0]   axi3_bid,
  output logic [1:0]   axi3_bresp,
  output logic         axi3_bvalid,
  input  logic         axi3_bready,
  input  logic [5:0]   axi3_arid,
  input  logic [31:0]  axi3_araddr,
  input  logic [7:0]   axi3_arlen,
  input  logic [2:0]   axi3_arsize,
  input  logic [1:0]   axi3_arburst,
  input  logic         axi3_arvalid,
  output logic         axi3_arready,
  output logic [127:0] axi3_rdata,
  output logic [5:0]   axi3_rid,
  output logic [1:0]   axi3_rresp,
  output logic         axi3_rlast,
  output logic         axi3_rvalid,
  input  logic         axi3_rready,

  output logic         ctl_clk_out,

  // DFI
  input  logic         ck_root,
  output logic         dfi_clk_out,
  output logic         dfi_cs_p0,
  output logic         dfi_cs_p1,
  output logic         dfi_cs_p2,
  output logic         dfi_cs_p3,
  output logic [5:0]   dfi_address_p0,
  output logic [5:0]   dfi_address_p1,
  output logic [5:0]   dfi_address_p2,
  output logic [5:0]   dfi_address_p3,
  output logic         dfi_cke_p0,
  output logic         dfi_cke_p1,
  output logic         dfi_cke_p2,
  output logic         dfi_cke_p3,
  output logic         dfi_reset_n,
  output logic         dfi_wrdata_en_p0,
  output logic         dfi_wrdata_en_p1,
  output logic         dfi_wrdata_en_p2,
  output logic         dfi_wrdata_en_p3,
  output logic [31:0]  dfi_wrdata_p0,
  output logic [31:0]  dfi_wrdata_p1,
  output logic [31:0]  dfi_wrdata_p2,
  output logic [31:0]  dfi_wrdata_p3,
  output logic [3:0]   dfi_wrdata_mask_p0,
  output logic [3:0]   dfi_wrdata_mask_p1,
  output logic [3:0]   dfi_wrdata_mask_p2,
  output logic [3:0]   dfi_wrdata_mask_p3,
  output logic         dfi_rddata_en_p0,
  output logic         dfi_rddata_en_p1,
  output logic         dfi_rddata_en_p2,
  output logic         dfi_rddata_en_p3,
  input  logic [31:0]  dfi_rddata_w0,
  input  logic [31:0]  dfi_rddata_w1,
  input  logic [31:0]  dfi_rddata_w2,
  input  logic [31:0]  dfi_rddata_w3,
  input  logic         dfi_rddata_valid_w0,
  input  logic         dfi_rddata_valid_w1,
  input  logic         dfi_rddata_valid_w2,
  input  logic         dfi_rddata_valid_w3,
  output logic         dfi_init_start,
  input  logic         dfi_init_complete,

  // APB
  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic ctl_clk;
  logic ctl_clk_lower_banks;
  logic ctl_clk_upper_banks;
  logic dfi_clk;
  logic apb_clk_int;
  logic ctl_reset;
  logic dfi_reset;
  logic apb_reset;
  logic controller_reset;

  clock_reset u_clock_reset (
    .ck_root             (ck_root),
    .rst_n               (rst_n),
    .apb_clk             (apb_clk),
    .apb_presetn         (apb_presetn),
    .test_mode           (test_mode),
    .ctl_clk             (ctl_clk),
    .ctl_clk_lower_banks (ctl_clk_lower_banks),
    .ctl_clk_upper_banks (ctl_clk_upper_banks),
    .dfi_clk             (dfi_clk),
    .apb_clk_int         (apb_clk_int),
    .ctl_clk_out         (ctl_clk_out),
    .dfi_clk_out         (dfi_clk_out),
    .ctl_reset           (ctl_reset),
    .dfi_reset           (dfi_reset),
    .apb_reset           (apb_reset),
    .controller_reset    (controller_reset)
  );

  // The scan chains are stitched in the layout, so the ports stay open here.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------------------
  timing_t    timing;
  logic [7:0] mr1;
  logic [7:0] mr2;
  logic [7:0] mr3;
  logic [7:0] mr11;
  logic [7:0] mr13;
  logic [7:0] mr22;
  logic       config_valid;
  logic       mrw_request;
  logic [5:0] mrw_address;
  logic [7:0] mrw_data;
  logic       mrw_accept;
  logic       zq_request;
  logic       zq_accept;
  logic       device_ready;
  logic       init_busy;
  logic [3:0] refresh_postponed;
  logic       read_ecc_corrected;
  logic       read_ecc_uncorrected;
  logic       write_ecc_corrected;
  logic       write_ecc_uncorrected;

  apb_registers u_apb (
    .apb_clk               (apb_clk_int),
    .apb_reset             (apb_reset),
    .paddr                 (apb_paddr),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .controller_reset      (controller_reset),
    .clk                   (ctl_clk),
    .reset                 (ctl_reset),
    .timing                (timing),
    .mr1                   (mr1),
    .mr2                   (mr2),
    .mr3                   (mr3),
    .mr11                  (mr11),
    .mr13                  (mr13),
    .mr22                  (mr22),
    .config_valid          (config_valid),
    .mrw_request           (mrw_request),
    .mrw_address           (mrw_address),
    .mrw_data              (mrw_data),
    .mrw_accept            (mrw_accept),
    .zq_request            (zq_request),
    .zq_accept             (zq_accept),
    .device_ready          (device_ready),
    .init_busy             (init_busy),
    .refresh_postponed     (refresh_postponed),
    .read_ecc_corrected    (read_ecc_corrected),
    .read_ecc_uncorrected  (read_ecc_uncorrected),
    .write_ecc_corrected   (write_ecc_corrected),
    .write_ecc_uncorrected (write_ecc_uncorrected)
  );

  // ---------------------------------------------------------------------------
  // AXI ports
  // ---------------------------------------------------------------------------
  line_req_t [PORTS-1:0]                port_req;
  logic      [PORTS-1:0]                port_req_valid;
  logic      [PORTS-1:0]                port_req_ready;
  logic      [PORTS-1:0]                wchunk_valid;
  logic      [PORTS-1:0][SLOT_BITS-1:0] wchunk_slot;
  logic      [PORTS-1:0][1:0]           wchunk_index;
  logic      [PORTS-1:0][127:0]         wchunk_data;
  logic      [PORTS-1:0][15:0]          wchunk_strb;
  logic      [PORTS-1:0]                wchunk_ready;
  logic      [PORTS-1:0]                wline_free_valid;
  logic      [SLOT_BITS-1:0]            wline_free_slot;
  logic      [PORTS-1:0]                rchunk_valid;
  logic      [SLOT_BITS-1:0]            rchunk_slot;
  logic      [1:0]                      rchunk_index;
  logic      [PORTS-1:0]                rread_valid;
  logic      [PORTS-1:0][SLOT_BITS-1:0] rread_slot;
  logic      [PORTS-1:0][1:0]           rread_index;
  logic      [PORTS-1:0]                rread_ready;
  logic      [PORTS-1:0]                rread_data_valid;
  logic                                 rb_data_valid;
  logic      [LINE_ID_BITS-1:0]         rb_data_line_id;
  logic      [127:0]                    rb_data;
  logic                                 rb_data_error;

  axi_port #(
    .PORT (0)
  ) u_port0 (
    .clk              (ctl_clk),
    .reset            (ctl_reset),
    .device_ready     (device_ready),
    .awid             (axi0_awid),
    .awaddr           (axi0_awaddr),
    .awlen            (axi0_awlen),
    .awsize           (axi0_awsize),
    .awburst          (axi0_awburst),
    .awvalid          (axi0_awvalid),
    .awready          (axi0_awready),
    .wdata            (axi0_wdata),
    .wstrb            (axi0_wstrb),
    .wlast            (axi0_wlast),
    .wvalid           (axi0_wvalid),
    .wready           (axi0_wready),
    .bid              (axi0_bid),
    .bresp            (axi0_bresp),
    .bvalid           (axi0_bvalid),
    .bready           (axi0_bready),
    .arid             (axi0_arid),
    .araddr           (axi0_araddr),
    .arlen            (axi0_arlen),
    .arsize           (axi0_arsize),
    .arburst          (axi0_arburst),
    .arvalid          (axi0_arvalid),
    .arready          (axi0_arready),
    .rdata            (axi0_rdata),
    .rid              (axi0_rid),
    .rresp            (axi0_rresp),
    .rlast            (axi0_rlast),
    .rvalid           (axi0_rvalid),
    .rready           (axi0_rready),
    .req              (port_req[0]),
    .req_valid        (port_req_valid[0]),
    .req_ready        (port_req_ready[0]),
    .wchunk_valid     (wchunk_valid[0]),
    .wchunk_slot      (wchunk_slot[0]),
    .wchunk_index     (wchunk_index[0]),
    .wchunk_data      (wchunk_data[0]),
    .wchunk_strb      (wchunk_strb[0]),
    .wchunk_ready     (wchunk_ready[0]),
    .wline_free_valid (wline_free_valid[0]),
    .wline_free_slot  (wline_free_slot),
    .rchunk_valid     (rchunk_valid[0]),
    .rchunk_slot      (rchunk_slot),
    .rchunk_index     (rchunk_index),
    .rread_valid      (rread_valid[0]),
    .rread_slot       (rread_slot[0]),
    .rread_index      (rread_index[0]),
    .rread_ready      (rread_ready[0]),
    .rread_data_valid (rread_data_valid[0]),
    .rread_data       (rb_data),
    .rread_data_error (rb_data_error)
  );

  axi_port #(
    .PORT (1)
  ) u_port1 (
    .clk              (ctl_clk),
    .reset            (ctl_reset),
    .device_ready     (device_ready),
    .awid             (axi1_awid),
    .awaddr           (axi1_awaddr),
    .awlen            (axi1_awlen),
    .awsize           (axi1_awsize),
    .awburst          (axi1_awburst),
    .awvalid          (axi1_awvalid),
    .awready          (axi1_awready),
    .wdata            (axi1_wdata),
    .wstrb            (axi1_wstrb),
    .wlast            (axi1_wlast),
    .wvalid           (axi1_wvalid),
    .wready           (axi1_wready),
    .bid              (axi1_bid),
    .bresp            (axi1_bresp),
    .bvalid           (axi1_bvalid),
    .bready           (axi1_bready),
    .arid             (axi1_arid),
    .araddr           (axi1_araddr),
    .arlen            (axi1_arlen),
    .arsize           (axi1_arsize),
    .arburst          (axi1_arburst),
    .arvalid          (axi1_arvalid),
    .arready          (axi1_arready),
    .rdata            (axi1_rdata),
    .rid              (axi1_rid),
    .rresp            (axi1_rresp),
    .rlast            (axi1_rlast),
    .rvalid           (axi1_rvalid),
    .rready           (axi1_rready),
    .req              (port_req[1]),
    .req_valid        (port_req_valid[1]),
    .req_ready        (port_req_ready[1]),
    .wchunk_valid     (wchunk_valid[1]),
    .wchunk_slot      (wchunk_slot[1]),
    .wchunk_index     (wchunk_index[1]),
    .wchunk_data      (wchunk_data[1]),
    .wchunk_strb      (wchunk_strb[1]),
    .wchunk_ready     (wchunk_ready[1]),
    .wline_free_valid (wline_free_valid[1]),
    .wline_free_slot  (wline_free_slot),
    .rchunk_valid     (rchunk_valid[1]),
    .rchunk_slot      (rchunk_slot),
    .rchunk_index     (rchunk_index),
    .rread_valid      (rread_valid[1]),
    .rread_slot       (rread_slot[1]),
    .rread_index      (rread_index[1]),
    .rread_ready      (rread_ready[1]),
    .rread_data_valid (rread_data_valid[1]),
    .rread_data       (rb_data),
    .rread_data_error (rb_data_error)
  );

  axi_port #(
    .PORT (2)
  ) u_port2 (
    .clk              (ctl_clk),
    .reset            (ctl_reset),
    .device_ready     (device_ready),
    .awid             (axi2_awid),
    .awaddr           (axi2_awaddr),
    .awlen            (axi2_awlen),
    .awsize           (axi2_awsize),
    .awburst          (axi2_awburst),
    .awvalid          (axi2_awvalid),
    .awready          (axi2_awready),
    .wdata            (axi2_wdata),
    .wstrb            (axi2_wstrb),
    .wlast            (axi2_wlast),
    .wvalid           (axi2_wvalid),
    .wready           (axi2_wready),
    .bid              (axi2_bid),
    .bresp            (axi2_bresp),
    .bvalid           (axi2_bvalid),
    .bready           (axi2_bready),
    .arid             (axi2_arid),
    .araddr           (axi2_araddr),
    .arlen            (axi2_arlen),
    .arsize           (axi2_arsize),
    .arburst          (axi2_arburst),
    .arvalid          (axi2_arvalid),
    .arready          (axi2_arready),
    .rdata            (axi2_rdata),
    .rid              (axi2_rid),
    .rresp            (axi2_rresp),
    .rlast            (axi2_rlast),
    .rvalid           (axi2_rvalid),
    .rready           (axi2_rready),
    .req              (port_req[2]),
    .req_valid        (port_req_valid[2]),
    .req_ready        (port_req_ready[2]),
    .wchunk_valid     (wchunk_valid[2]),
    .wchunk_slot      (wchunk_slot[2]),
    .wchunk_index     (wchunk_index[2]),
    .wchunk_data      (wchunk_data[2]),
    .wchunk_strb      (wchunk_strb[2]),
    .wchunk_ready     (wchunk_ready[2]),
    .wline_free_valid (wline_free_valid[2]),
    .wline_free_slot  (wline_free_slot),
    .rchunk_valid     (rchunk_valid[2]),
    .rchunk_slot      (rchunk_slot),
    .rchunk_index     (rchunk_index),
    .rread_valid      (rread_valid[2]),
    .rread_slot       (rread_slot[2]),
    .rread_index      (rread_index[2]),
    .rread_ready      (rread_ready[2]),
    .rread_data_valid (rread_data_valid[2]),
    .rread_data       (rb_data),
    .rread_data_error (rb_data_error)
  );

  axi_port #(
    .PORT (3)
  ) u_port3 (
    .clk              (ctl_clk),
    .reset            (ctl_reset),
    .device_ready     (device_ready),
    .awid             (axi3_awid),
    .awaddr           (axi3_awaddr),
    .awlen            (axi3_awlen),
    .awsize           (axi3_awsize),
    .awburst          (axi3_awburst),
    .awvalid          (axi3_awvalid),
    .awready          (axi3_awready),
    .wdata            (axi3_wdata),
    .wstrb            (axi3_wstrb),
    .wlast            (axi3_wlast),
    .wvalid           (axi3_wvalid),
    .wready           (axi3_wready),
    .bid              (axi3_bid),
    .bresp            (axi3_bresp),
    .bvalid           (axi3_bvalid),
    .bready           (axi3_bready),
    .arid             (axi3_arid),
    .araddr           (axi3_araddr),
    .arlen            (axi3_arlen),
    .arsize           (axi3_arsize),
    .arburst          (axi3_arburst),
    .arvalid          (axi3_arvalid),
    .arready          (axi3_arready),
    .rdata            (axi3_rdata),
    .rid              (axi3_rid),
    .rresp            (axi3_rresp),
    .rlast            (axi3_rlast),
    .rvalid           (axi3_rvalid),
    .rready           (axi3_rready),
    .req              (port_req[3]),
    .req_valid        (port_req_valid[3]),
    .req_ready        (port_req_ready[3]),
    .wchunk_valid     (wchunk_valid[3]),
    .wchunk_slot      (wchunk_slot[3]),
    .wchunk_index     (wchunk_index[3]),
    .wchunk_data      (wchunk_data[3]),
    .wchunk_strb      (wchunk_strb[3]),
    .wchunk_ready     (wchunk_ready[3]),
    .wline_free_valid (wline_free_valid[3]),
    .wline_free_slot  (wline_free_slot),
    .rchunk_valid     (rchunk_valid[3]),
    .rchunk_slot      (rchunk_slot),
    .rchunk_index     (rchunk_index),
    .rread_valid      (rread_valid[3]),
    .rread_slot       (rread_slot[3]),
    .rread_index      (rread_index[3]),
    .rread_ready      (rread_ready[3]),
    .rread_data_valid (rread_data_valid[3]),
    .rread_data       (rb_data),
    .rread_data_error (rb_data_error)
  );

  // ---------------------------------------------------------------------------
  // Port crossbar
  // ---------------------------------------------------------------------------
  logic      [BANKS-1:0]        bank_req_valid;
  line_req_t                    bank_req;
  logic      [BANKS-1:0]        bank_req_ready;
  logic                         wb_fill_valid;
  logic      [LINE_ID_BITS-1:0] wb_fill_line_id;
  logic      [1:0]              wb_fill_index;
  logic      [127:0]            wb_fill_data;
  logic      [15:0]             wb_fill_strb;
  logic                         wb_fill_ready;
  logic                         wb_line_free_valid;
  logic      [LINE_ID_BITS-1:0] wb_line_free_line_id;
  logic                         rb_chunk_valid;
  logic      [LINE_ID_BITS-1:0] rb_chunk_line_id;
  logic      [1:0]              rb_chunk_index;
  logic                         rb_read_valid;
  logic      [LINE_ID_BITS-1:0] rb_read_line_id;
  logic      [1:0]              rb_read_index;
  logic                         rb_read_ready;

  port_crossbar u_crossbar (
    .clk                   (ctl_clk),
    .reset                 (ctl_reset),
    .port_req              (port_req),
    .port_req_valid        (port_req_valid),
    .port_req_ready        (port_req_ready),
    .bank_req              (bank_req),
    .bank_req_valid        (bank_req_valid),
    .bank_req_ready        (bank_req_ready),
    .port_wchunk_valid     (wchunk_valid),
    .port_wchunk_slot      (wchunk_slot),
    .port_wchunk_index     (wchunk_index),
    .port_wchunk_data      (wchunk_data),
    .port_wchunk_strb      (wchunk_strb),
    .port_wchunk_ready     (wchunk_ready),
    .fill_valid            (wb_fill_valid),
    .fill_line_id          (wb_fill_line_id),
    .fill_index            (wb_fill_index),
    .fill_data             (wb_fill_data),
    .fill_strb             (wb_fill_strb),
    .fill_ready            (wb_fill_ready),
    .wline_free_valid      (wb_line_free_valid),
    .wline_free_line_id    (wb_line_free_line_id),
    .port_wline_free_valid (wline_free_valid),
    .port_wline_free_slot  (wline_free_slot),
    .rchunk_valid          (rb_chunk_valid),
    .rchunk_line_id        (rb_chunk_line_id),
    .rchunk_index          (rb_chunk_index),
    .port_rchunk_valid     (rchunk_valid),
    .port_rchunk_slot      (rchunk_slot),
    .port_rchunk_index     (rchunk_index),
    .port_rread_valid      (rread_valid),
    .port_rread_slot       (rread_slot),
    .port_rread_index      (rread_index),
    .port_rread_ready      (rread_ready),
    .rread_valid           (rb_read_valid),
    .rread_line_id         (rb_read_line_id),
    .rread_index           (rb_read_index),
    .rread_ready           (rb_read_ready),
    .rdata_valid           (rb_data_valid),
    .rdata_port            (rb_data_line_id[LINE_ID_BITS-1:SLOT_BITS]),
    .port_rdata_valid      (rread_data_valid)
  );


  // ---------------------------------------------------------------------------
  // Bank machines
  // ---------------------------------------------------------------------------
  logic   [CANDIDATES-1:0]                 cand_ready;
  issue_t [CANDIDATES-1:0]                 cand;
  logic   [CANDIDATES-1:0][STAMP_BITS-1:0] cand_stamp;
  logic   [CANDIDATES-1:0]                 cand_aged;
  logic   [CANDIDATES-1:0]                 cand_new;
  logic   [CANDIDATES-1:0]                 cand_forced;
  logic                                    cand_urgent;
  logic   [CANDIDATES-1:0]                 grant;
  issue_t                                  grant_cmd;
  issue_t                                  issue_q;
  logic                                    slot_phase;
  logic   [STAMP_BITS-1:0]                 stamp_now;
  logic   [BANKS-1:0]                      refresh_force;
  logic   [BANKS-1:0]                      refresh_hold;
  logic   [BANKS-1:0]                      bank_closed;
  logic   [BANKS-1:0]                      bank_precharged;
  logic   [BANKS-1:0]                      queue_empty;

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    bank_machine #(
      .BANK        (bank),
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank_machine (
      .clk             (bank < BANKS / 2 ? ctl_clk_lower_banks : ctl_clk_upper_banks),
      .reset           (ctl_reset),
      .scan_en         (scan_en),
      .timing          (timing),
      .stamp_now       (stamp_now),
      .req_valid       (bank_req_valid[bank]),
      .req             (bank_req),
      .req_ready       (bank_req_ready[bank]),
      .refresh_force   (refresh_force[bank]),
      .refresh_hold    (refresh_hold[bank]),
      .grant           (grant[bank]),
      .grant_cmd       (grant_cmd),
      .cand_ready      (cand_ready[bank]),
      .cand            (cand[bank]),
      .cand_stamp      (cand_stamp[bank]),
      .cand_aged       (cand_aged[bank]),
      .cand_new        (cand_new[bank]),
      .cand_forced     (cand_forced[bank]),
      .bank_closed     (bank_closed[bank]),
      .bank_precharged (bank_precharged[bank]),
      .queue_empty     (queue_empty[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Command arbiter
  // ---------------------------------------------------------------------------
  command_arbiter u_arbiter (
    .clk          (ctl_clk),
    .reset        (ctl_reset),
    .timing       (timing),
    .device_ready (device_ready),
    .cand_ready   (cand_ready),
    .cand         (cand),
    .cand_stamp   (cand_stamp),
    .cand_aged    (cand_aged),
    .cand_new     (cand_new),
    .cand_forced  (cand_forced),
    .cand_urgent  (cand_urgent),
    .grant        (grant),
    .grant_cmd    (grant_cmd),
    .issue_q      (issue_q),
    .slot_phase   (slot_phase),
    .stamp_now    (stamp_now)
  );

  // ---------------------------------------------------------------------------
  // Refresh, ZQ and initialization
  // ---------------------------------------------------------------------------
  logic memory_cke;
  logic memory_reset_n;
  logic init_start;
  logic init_complete;

  // Initialization waits for the first configuration copy, so a fast PHY
  // never starts the device timers from the reset defaults.
  logic init_complete_configured;

  assign init_complete_configured = init_complete & config_valid;

  refresh_scheduler u_refresh (
    .clk               (ctl_clk),
    .reset             (ctl_reset),
    .timing            (timing),
    .stamp_now         (stamp_now),
    .mr1_op            (mr1),
    .mr2_op            (mr2),
    .mr3_op            (mr3),
    .mr11_op           (mr11),
    .mr13_op           (mr13),
    .mr22_op           (mr22),
    .mrw_request_valid (mrw_request),
    .mrw_request_addr  (mrw_address),
    .mrw_request_data  (mrw_data),
    .mrw_request_done  (mrw_accept),
    .zq_request_valid  (zq_request),
    .zq_request_done   (zq_accept),
    .dfi_init_complete (init_complete_configured),
    .bank_closed       (bank_closed),
    .bank_precharged   (bank_precharged),
    .queue_empty       (queue_empty),
    .grant             (grant[BANKS]),
    .cand_ready        (cand_ready[BANKS]),
    .cand              (cand[BANKS]),
    .cand_stamp        (cand_stamp[BANKS]),
    .cand_new          (cand_new[BANKS]),
    .cand_urgent       (cand_urgent),
    .refresh_force     (refresh_force),
    .refresh_hold      (refresh_hold),
    .device_ready      (device_ready),
    .init_busy         (init_busy),
    .refresh_postponed (refresh_postponed),
    .dfi_reset_n       (memory_reset_n),
    .cke               (memory_cke),
    .dfi_init_start    (init_start)
  );

  // The refresh candidate has its own urgent level and is never aged.
  assign cand_aged[BANKS]   = 1'b0;
  assign cand_forced[BANKS] = 1'b0;


  // ---------------------------------------------------------------------------
  // DFI adapter
  // ---------------------------------------------------------------------------
  logic                    drain_valid;
  logic [LINE_ID_BITS-1:0] drain_line_id;
  logic [1:0]              drain_index;
  logic                    drain_last;
  logic                    drain_data_valid;
  logic [127:0]            drain_data;
  logic [15:0]             drain_strb;
  logic                    drain_written;
  logic                    rb_fill_valid;
  logic [LINE_ID_BITS-1:0] rb_fill_line_id;
  logic [1:0]              rb_fill_index;
  logic [127:0]            rb_fill_data;

  dfi_adapter u_dfi (
    .clk                 (ctl_clk),
    .reset               (ctl_reset),
    .dfi_clk             (dfi_clk),
    .dfi_reset           (dfi_reset),
    .issue               (issue_q),
    .wr_lat              (timing.wr_lat),
    .rd_en_lat           (timing.rd_en_lat),
    .cke                 (memory_cke),
    .memory_reset_n      (memory_reset_n),
    .init_start          (init_start),
    .init_complete       (init_complete),
    .drain_valid         (drain_valid),
    .drain_line_id       (drain_line_id),
    .drain_index         (drain_index),
    .drain_last          (drain_last),
    .drain_data_valid    (drain_data_valid),
    .drain_data          (drain_data),
    .drain_strb          (drain_strb),
    .fill_valid          (rb_fill_valid),
    .fill_line_id        (rb_fill_line_id),
    .fill_index          (rb_fill_index),
    .fill_data           (rb_fill_data),
    .dfi_cs_p0           (dfi_cs_p0),
    .dfi_cs_p1           (dfi_cs_p1),
    .dfi_cs_p2           (dfi_cs_p2),
    .dfi_cs_p3           (dfi_cs_p3),
    .dfi_address_p0      (dfi_address_p0),
    .dfi_address_p1      (dfi_address_p1),
    .dfi_address_p2      (dfi_address_p2),
    .dfi_address_p3      (dfi_address_p3),
    .dfi_cke_p0          (dfi_cke_p0),
    .dfi_cke_p1          (dfi_cke_p1),
    .dfi_cke_p2          (dfi_cke_p2),
    .dfi_cke_p3          (dfi_cke_p3),
    .dfi_reset_n         (dfi_reset_n),
    .dfi_init_start      (dfi_init_start),
    .dfi_init_complete   (dfi_init_complete),
    .dfi_wrdata_en_p0    (dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1    (dfi_wrdata_en_p1),
    .dfi_wrdata_en_p2    (dfi_wrdata_en_p2),
    .dfi_wrdata_en_p3    (dfi_wrdata_en_p3),
    .dfi_wrdata_p0       (dfi_wrdata_p0),
    .dfi_wrdata_p1       (dfi_wrdata_p1),
    .dfi_wrdata_p2       (dfi_wrdata_p2),
    .dfi_wrdata_p3       (dfi_wrdata_p3),
    .dfi_wrdata_mask_p0  (dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1  (dfi_wrdata_mask_p1),
    .dfi_wrdata_mask_p2  (dfi_wrdata_mask_p2),
    .dfi_wrdata_mask_p3  (dfi_wrdata_mask_p3),
    .dfi_rddata_en_p0    (dfi_rddata_en_p0),
    .dfi_rddata_en_p1    (dfi_rddata_en_p1),
    .dfi_rddata_en_p2    (dfi_rddata_en_p2),
    .dfi_rddata_en_p3    (dfi_rddata_en_p3),
    .dfi_rddata_w0       (dfi_rddata_w0),
    .dfi_rddata_w1       (dfi_rddata_w1),
    .dfi_rddata_w2       (dfi_rddata_w2),
    .dfi_rddata_w3       (dfi_rddata_w3),
    .dfi_rddata_valid_w0 (dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1 (dfi_rddata_valid_w1),
    .dfi_rddata_valid_w2 (dfi_rddata_valid_w2),
    .dfi_rddata_valid_w3 (dfi_rddata_valid_w3)
  );

  // ---------------------------------------------------------------------------
  // Write and read buffers
  // ---------------------------------------------------------------------------
  write_buffer u_write_buffer (
    .clk                (ctl_clk),
    .reset              (ctl_reset),
    .scan_en            (scan_en),
    .fill_valid         (wb_fill_valid),
    .fill_line_id       (wb_fill_line_id),
    .fill_index         (wb_fill_index),
    .fill_data          (wb_fill_data),
    .fill_strb          (wb_fill_strb),
    .fill_ready         (wb_fill_ready),
    .drain_valid        (drain_valid),
    .drain_line_id      (drain_line_id),
    .drain_index        (drain_index),
    .drain_last         (drain_last),
    .drain_data_valid   (drain_data_valid),
    .drain_data         (drain_data),
    .drain_strb         (drain_strb),
    .drain_written      (drain_written),
    .wline_free_valid   (wb_line_free_valid),
    .wline_free_line_id (wb_line_free_line_id),
    .ecc_corrected      (write_ecc_corrected),
    .ecc_uncorrected    (write_ecc_uncorrected)
  );

  read_buffer u_read_buffer (
    .clk             (ctl_clk),
    .reset           (ctl_reset),
    .scan_en         (scan_en),
    .fill_valid      (rb_fill_valid),
    .fill_line_id    (rb_fill_line_id),
    .fill_index      (rb_fill_index),
    .fill_data       (rb_fill_data),
    .rchunk_valid    (rb_chunk_valid),
    .rchunk_line_id  (rb_chunk_line_id),
    .rchunk_index    (rb_chunk_index),
    .rread_valid     (rb_read_valid),
    .rread_line_id   (rb_read_line_id),
    .rread_index     (rb_read_index),
    .rread_ready     (rb_read_ready),
    .rdata_valid     (rb_data_valid),
    .rdata_line_id   (rb_data_line_id),
    .rdata           (rb_data),
    .rdata_error     (rb_data_error),
    .ecc_corrected   (read_ecc_corrected),
    .ecc_uncorrected (read_ecc_uncorrected)
  );

endmodule
