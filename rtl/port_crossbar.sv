// =============================================================================
// port_crossbar.sv  ports to bank queues and buffers
// =============================================================================

module port_crossbar
  import ddrc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  input  line_req_t [PORTS-1:0]              port_req,
  input  logic [PORTS-1:0]                   port_req_valid,
  output logic [PORTS-1:0]                   port_req_ready,

  output line_req_t                          bank_req,
  output logic [BANKS-1:0]                   bank_req_valid,
  input  logic [BANKS-1:0]                   bank_req_ready,

  input  logic [PORTS-1:0]                   port_wchunk_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]    port_wchunk_slot,
  input  logic [PORTS-1:0][1:0]              port_wchunk_index,
  input  logic [PORTS-1:0][127:0]            port_wchunk_data,
  input  logic [PORTS-1:0][15:0]             port_wchunk_strb,
  output logic [PORTS-1:0]                   port_wchunk_ready,

  output logic                               fill_valid,
  output logic [LINE_ID_BITS-1:0]            fill_line_id,
  output logic [1:0]                         fill_index,
  output logic [127:0]                       fill_data,
  output logic [15:0]                        fill_strb,
  input  logic                               fill_ready,

  input  logic                               wline_free_valid,
  input  logic [LINE_ID_BITS-1:0]            wline_free_line_id,
  output logic [PORTS-1:0]                   port_wline_free_valid,
  output logic [SLOT_BITS-1:0]               port_wline_free_slot,

  input  logic                               rchunk_valid,
  input  logic [LINE_ID_BITS-1:0]            rchunk_line_id,
  input  logic [1:0]                         rchunk_index,
  output logic [PORTS-1:0]                   port_rchunk_valid,
  output logic [SLOT_BITS-1:0]               port_rchunk_slot,
  output logic [1:0]                         port_rchunk_index,

  input  logic [PORTS-1:0]                   port_rread_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]    port_rread_slot,
  input  logic [PORTS-1:0][1:0]              port_rread_index,
  output logic [PORTS-1:0]                   port_rread_ready,

  output logic                               rread_valid,
  output logic [LINE_ID_BITS-1:0]            rread_line_id,
  output logic [1:0]                         rread_index,
  input  logic                               rread_ready,

  input  logic                               rdata_valid,
  input  logic [LINE_ID_BITS-1:SLOT_BITS]    rdata_port,
  output logic [PORTS-1:0]                   port_rdata_valid
);

  localparam int PORT_BITS = $clog2(PORTS);

  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0]     request,
                                                   input logic [PORT_BITS-1:0] last);
    logic [PORT_BITS-1:0] candidate;
    round_robin = '0;
    for (int step = 1; step <= PORTS; step++) begin
      candidate = last + PORT_BITS'(step);
      if (request[candidate] && (round_robin == '0)) begin
        round_robin[candidate] = 1'b1;
      end
    end
  endfunction

  function automatic logic [PORT_BITS-1:0] encode(input logic [PORTS-1:0] onehot);
    encode = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (onehot[port]) begin
        encode = encode | PORT_BITS'(port);
      end
    end
  endfunction

  // ===========================================================================
  // Line requests
  // ===========================================================================
  // A port takes part only if its bank queue has space and the output
  // register does not already hold a request for that bank. The queue's
  // space flag then still holds when the request is presented, so requests
  // for full banks never block the others.
  logic [PORTS-1:0]            req_candidate;
  logic [PORTS-1:0]            req_grant;
  logic [PORT_BITS-1:0]        req_port;
  logic [PORTS-1:0][PORTS-1:0] req_ahead;
  logic                        bank_free;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      req_candidate[port] = port_req_valid[port] & bank_req_ready[port_req[port].bank] &
                            ~bank_req_valid[port_req[port].bank];
    end
  end

  // Ports are ranked by their last line grant, least recent first, with one
  // flop for each pair of ports. A granted port drops below all others and no
  // other grant moves a waiting port down, so each other port passes a
  // waiting request at most once, whatever the traffic to other banks.
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  function automatic int pair_index(input int low, input int high);
    return low * (2 * PORTS - low - 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0] req_low_first;

  always_comb begin
    req_ahead = '0;
    for (int low = 0; low < PORTS; low++) begin
      for (int high = low + 1; high < PORTS; high++) begin
        req_ahead[high][low] = req_low_first[pair_index(low, high)];
        req_ahead[low][high] = ~req_low_first[pair_index(low, high)];
      end
    end
  end

  assign bank_free = ~|(bank_req_valid & ~bank_req_ready);

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      req_grant[port] = req_candidate[port] & ~|(req_candidate & req_ahead[port]) & bank_free;
    end
  end

  assign req_port       = encode(req_grant);
  assign port_req_ready = req_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_low_first <= '1;
    end else begin
      for (int low = 0; low < PORTS; low++) begin
        for (int high = low + 1; high < PORTS; high++) begin
          if (req_grant[low]) begin
            req_low_first[pair_index(low, high)] <= 1'b0;
          end else if (req_grant[high]) begin
            req_low_first[pair_index(low, high)] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_req_valid <= '0;
      bank_req       <= '0;
    end else if (|req_grant) begin
      bank_req_valid <= BANKS'(1) << port_req[req_port].bank;
      bank_req       <= port_req[req_port];
    end else if (bank_free) begin
      bank_req_valid <= '0;
    end
  end

  // ===========================================================================
  // Write chunks
  // ===========================================================================
  // The chunk goes to the write buffer in the cycle it is granted. A port
  // sends its line request once the last chunk is taken, and a register here
  // would let that request overtake the chunk.
  logic [PORTS-1:0]     fill_grant;
  logic [PORT_BITS-1:0] fill_port;
  logic [PORT_BITS-1:0] fill_last;

  assign fill_grant        = round_robin(port_wchunk_valid, fill_last);
  assign fill_port         = encode(fill_grant);
  assign fill_valid        = |port_wchunk_valid;
  assign fill_line_id      = {fill_port, port_wchunk_slot[fill_port]};
  assign fill_index        = port_wchunk_index[fill_port];
  assign fill_data         = port_wchunk_data[fill_port];
  assign fill_strb         = port_wchunk_strb[fill_port];
  assign port_wchunk_ready = fill_grant & {PORTS{fill_ready}};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_last <= '0;
    end else if (fill_valid && fill_ready) begin
      fill_last <= fill_port;
    end
  end

  // ===========================================================================
  // Buffer notifications
  // ===========================================================================
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_wline_free_valid[port] = wline_free_valid & (wline_free_line_id[LINE_ID_BITS-1 -: PORT_BITS] == PORT_BITS'(port));
      port_rchunk_valid[port]     = rchunk_valid & (rchunk_line_id[LINE_ID_BITS-1 -: PORT_BITS] == PORT_BITS'(port));
      port_rdata_valid[port]      = rdata_valid & (rdata_port == PORT_BITS'(port));
    end
  end

  assign port_wline_free_slot = wline_free_line_id[SLOT_BITS-1:0];
  assign port_rchunk_slot     = rchunk_line_id[SLOT_BITS-1:0];
  assign port_rchunk_index    = rchunk_index;

  // ===========================================================================
  // Beat reads
  // ===========================================================================
  // The request goes to the read buffer in the cycle it is raised, because
  // the return path has no cycle to spare. Data returns with its line ID.
  logic [PORTS-1:0]     rread_grant;
  logic [PORT_BITS-1:0] rread_port;
  logic [PORT_BITS-1:0] rread_last;

  assign rread_grant      = round_robin(port_rread_valid, rread_last);
  assign rread_port       = encode(rread_grant);
  assign rread_valid      = |port_rread_valid;
  assign rread_line_id    = {rread_port, port_rread_slot[rread_port]};
  assign rread_index      = port_rread_index[rread_port];
  assign port_rread_ready = rread_grant & {PORTS{rread_ready}};

  always_ff @(posedge clk) begin
    if (reset) begin
      rread_last <= '0;
    end else if (rread_valid && rread_ready) begin
      rread_last <= rread_port;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_bank_takes_request: assert property (@(posedge clk) disable iff (reset)
    |bank_req_valid |-> |(bank_req_valid & bank_req_ready));

  a_one_line_grant: assert property (@(posedge clk) disable iff (reset)
    $onehot0(req_grant) && ((|req_candidate & bank_free) == (|req_grant)));

endmodule
