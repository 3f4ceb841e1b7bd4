// =============================================================================
// scan_shift_tb.sv  shift through all sixteen scan chains
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "ddrc_signals.svh"

  ddrc dut (.*);

  localparam int  CHAINS     = 16;
  localparam int  WINDOW     = 64;
  localparam int  SEARCH     = 32;
  localparam int  MAX_CYCLES = 4096;
  localparam real PERIOD     = 5.0;

  // ---------------------------------------------------------------------------
  // Shift clock
  // ---------------------------------------------------------------------------
  initial ck_root = 1'b0;
  always #(PERIOD / 2.0) ck_root = ~ck_root;

  initial apb_clk = 1'b0;

  // ---------------------------------------------------------------------------
  // Chain list written by the layout flow
  // ---------------------------------------------------------------------------
  // Each line is "chain INDEX DOMAIN LENGTH FLOP ...". A missing file, a
  // missing chain or an unparsed line fails the check.
  int    expected_length [CHAINS];
  string chain_domain [CHAINS];
  int    errors = 0;

  task automatic read_chains();
    string path;
    string line;
    string domain;
    int    file;
    int    index;
    int    length;
    int    found [CHAINS];
    foreach (found[k]) found[k] = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("CHECK-SCAN FAIL no +chains=FILE given");
      $fatal(1, "no chain list");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK-SCAN FAIL cannot open %s", path);
      $fatal(1, "no chain list");
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", index, domain, length) != 3 ||
          index < 0 || index >= CHAINS || length < 1) begin
        $display("CHECK-SCAN FAIL unparsed chain list line: %.60s", line);
        $fatal(1, "bad chain list");
      end
      expected_length[index] = length;
      chain_domain[index]    = domain;
      found[index]++;
    end
    $fclose(file);
    foreach (found[k]) begin
      if (found[k] != 1) begin
        $display("CHECK-SCAN FAIL chain %0d listed %0d times", k, found[k]);
        $fatal(1, "bad chain list");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pattern and response
  // ---------------------------------------------------------------------------
  // Every chain gets its own pseudo-random stream, so a chain joined to
  // another one shows as well as a wrong length. A flop passes QN to the next
  // SI, so after L flops the data is inverted when L is odd.
  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic bit chain_matches(int chain, int cycles, int delay, bit inverted);
    for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
      if (response[cycle][chain] !== (pattern[cycle - delay][chain] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Flop values
  // ---------------------------------------------------------------------------
  // chain_flops.svh is written from the chain list for each run. It copies
  // the QN of the flop at position i of chain k into flop_qn[k][i], so a flop
  // out of place or missing from the netlist shows.
  logic flop_qn [CHAINS][MAX_CYCLES];

  task automatic sample_flops();
    `include "chain_flops.svh"
  endtask

  function automatic int misplaced_flops(int chain, int cycles);
    int count;
    count = 0;
    for (int position = 1; position <= expected_length[chain]; position++) begin
      if (flop_qn[chain][position] !== (pattern[cycles - position][chain] ^ position[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int cycles;
  int misplaced;
  int longest;
  int measured;
  bit inverted;

  initial begin
    drive_idle_inputs();
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    read_chains();

    longest = 0;
    foreach (expected_length[k]) begin
      if (expected_length[k] > longest) longest = expected_length[k];
      lfsr[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
    end
    cycles = longest + SEARCH + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("CHECK-SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
      $fatal(1, "chain too long");
    end

    // Inputs change on the falling edge; scan_out is read just before it.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge ck_root);
      response[cycle] = scan_out;
      foreach (lfsr[k]) begin
        pattern[cycle][k] = lfsr[k][0];
        lfsr[k] = lfsr_next(lfsr[k]);
      end
      scan_in = pattern[cycle];
    end
    @(negedge ck_root);
    sample_flops();

    // Length and inversion of each chain, from the last WINDOW cycles
    for (int chain = 0; chain < CHAINS; chain++) begin
      misplaced = misplaced_flops(chain, cycles);
      measured  = -1;
      for (int delay = 1; delay <= longest + SEARCH && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          if (chain_matches(chain, cycles, delay, polarity[0])) begin
            measured = delay;
            inverted = polarity[0];
          end
        end
      end
      if (measured < 0) begin
        $display("chain %2d  %s  %4d flops expected  no match (scan_out[%0d] %s)  %0d flops out of place",
                 chain, chain_domain[chain], expected_length[chain], chain,
                 $isunknown(response[cycles - 1][chain]) ? "unknown" : "unrelated to scan_in", misplaced);
        errors++;
      end else begin
        $display("chain %2d  %s  %4d flops expected  %4d measured  %s  %0d flops out of place",
                 chain, chain_domain[chain], expected_length[chain], measured,
                 inverted ? "inverted" : "not inverted", misplaced);
        if (measured != expected_length[chain] || inverted != expected_length[chain][0] || misplaced != 0) begin
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("CHECK-SCAN PASS %0d chains shift with the listed length, inversion and flop order", CHAINS);
    end else begin
      $display("CHECK-SCAN FAIL %0d of %0d chains differ from the chain list", errors, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
