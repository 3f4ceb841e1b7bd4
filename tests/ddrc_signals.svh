// =============================================================================
// ddrc_signals.svh  block port signals for the check benches
// =============================================================================

`define DDRC_AXI_SIGNALS(n) \
  logic [5:0]   axi``n``_awid; \
  logic [31:0]  axi``n``_awaddr; \
  logic [7:0]   axi``n``_awlen; \
  logic [2:0]   axi``n``_awsize; \
  logic [1:0]   axi``n``_awburst; \
  logic         axi``n``_awvalid; \
  logic         axi``n``_awready; \
  logic [127:0] axi``n``_wdata; \
  logic [15:0]  axi``n``_wstrb; \
  logic         axi``n``_wlast; \
  logic         axi``n``_wvalid; \
  logic         axi``n``_wready; \
  logic [5:0]   axi``n``_bid; \
  logic [1:0]   axi``n``_bresp; \
  logic         axi``n``_bvalid; \
  logic         axi``n``_bready; \
  logic [5:0]   axi``n``_arid; \
  logic [31:0]  axi``n``_araddr; \
  logic [7:0]   axi``n``_arlen; \
  logic [2:0]   axi``n``_arsize; \
  logic [1:0]   axi``n``_arburst; \
  logic         axi``n``_arvalid; \
  logic         axi``n``_arready; \
  logic [127:0] axi``n``_rdata; \
  logic [5:0]   axi``n``_rid; \
  logic [1:0]   axi``n``_rresp; \
  logic         axi``n``_rlast; \
  logic         axi``n``_rvalid; \
  logic         axi``n``_rready;

`define DDRC_AXI_IDLE(n) \
  axi``n``_awid    = '0; \
  axi``n``_awaddr  = '0; \
  axi``n``_awlen   = '0; \
  axi``n``_awsize  = '0; \
  axi``n``_awburst = '0; \
  axi``n``_awvalid = 1'b0; \
  axi``n``_wdata   = '0; \
  axi``n``_wstrb   = '0; \
  axi``n``_wlast   = 1'b0; \
  axi``n``_wvalid  = 1'b0; \
  axi``n``_bready  = 1'b1; \
  axi``n``_arid    = '0; \
  axi``n``_araddr  = '0; \
  axi``n``_arlen   = '0; \
  axi``n``_arsize  = '0; \
  axi``n``_arburst = '0; \
  axi``n``_arvalid = 1'b0; \
  axi``n``_rready  = 1'b1;

// -----------------------------------------------------------------------------
// Ports
// -----------------------------------------------------------------------------
`DDRC_AXI_SIGNALS(0)
`DDRC_AXI_SIGNALS(1)
`DDRC_AXI_SIGNALS(2)
`DDRC_AXI_SIGNALS(3)

logic        ctl_clk_out;
logic        ck_root;
logic        dfi_clk_out;
logic        dfi_cs_p0;
logic        dfi_cs_p1;
logic        dfi_cs_p2;
logic        dfi_cs_p3;
logic [5:0]  dfi_address_p0;
logic [5:0]  dfi_address_p1;
logic [5:0]  dfi_address_p2;
logic [5:0]  dfi_address_p3;
logic        dfi_cke_p0;
logic        dfi_cke_p1;
logic        dfi_cke_p2;
logic        dfi_cke_p3;
logic        dfi_reset_n;
logic        dfi_wrdata_en_p0;
logic        dfi_wrdata_en_p1;
logic        dfi_wrdata_en_p2;
logic        dfi_wrdata_en_p3;
logic [31:0] dfi_wrdata_p0;
logic [31:0] dfi_wrdata_p1;
logic [31:0] dfi_wrdata_p2;
logic [31:0] dfi_wrdata_p3;
logic [3:0]  dfi_wrdata_mask_p0;
logic [3:0]  dfi_wrdata_mask_p1;
logic [3:0]  dfi_wrdata_mask_p2;
logic [3:0]  dfi_wrdata_mask_p3;
logic        dfi_rddata_en_p0;
logic        dfi_rddata_en_p1;
logic        dfi_rddata_en_p2;
logic        dfi_rddata_en_p3;
logic [31:0] dfi_rddata_w0;
logic [31:0] dfi_rddata_w1;
logic [31:0] dfi_rddata_w2;
logic [31:0] dfi_rddata_w3;
logic        dfi_rddata_valid_w0;
logic        dfi_rddata_valid_w1;
logic        dfi_rddata_valid_w2;
logic        dfi_rddata_valid_w3;
logic        dfi_init_start;
logic        dfi_init_complete;

logic        apb_clk;
logic        apb_presetn;
logic [11:0] apb_paddr;
logic        apb_psel;
logic        apb_penable;
logic        apb_pwrite;
logic [31:0] apb_pwdata;
logic [31:0] apb_prdata;
logic        apb_pready;
logic        apb_pslverr;
logic        rst_n;

logic        test_mode;
logic        scan_en;
logic [15:0] scan_in;
logic [15:0] scan_out;

// -----------------------------------------------------------------------------
// Idle inputs
// -----------------------------------------------------------------------------
task automatic drive_idle_inputs();
  `DDRC_AXI_IDLE(0)
  `DDRC_AXI_IDLE(1)
  `DDRC_AXI_IDLE(2)
  `DDRC_AXI_IDLE(3)
  dfi_rddata_w0       = '0;
  dfi_rddata_w1       = '0;
  dfi_rddata_w2       = '0;
  dfi_rddata_w3       = '0;
  dfi_rddata_valid_w0 = 1'b0;
  dfi_rddata_valid_w1 = 1'b0;
  dfi_rddata_valid_w2 = 1'b0;
  dfi_rddata_valid_w3 = 1'b0;
  dfi_init_complete   = 1'b0;
  apb_paddr           = '0;
  apb_psel            = 1'b0;
  apb_penable         = 1'b0;
  apb_pwrite          = 1'b0;
  apb_pwdata          = '0;
  test_mode           = 1'b0;
  scan_en             = 1'b0;
  scan_in             = '0;
endtask
