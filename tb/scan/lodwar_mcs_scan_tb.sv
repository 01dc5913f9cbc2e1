// Scan shift through every chain of a lodwar_mcs netlist
`timescale 1ns / 1ps

module lodwar_mcs_scan_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CLK_CHAIN = 7;
  localparam int PATTERN_BITS = 512;
  localparam real HALF_PERIOD = 5.0;

  // Chain lengths from the chain list, inversions counted in the netlist
  int length [CHAINS];
  int longest;
  int inversions [CHAINS];
  bit inverted [CHAINS];
  int pattern_start;
  int total_cycles;
  bit ready;

  bit pattern [CHAINS][PATTERN_BITS];
  int mismatches [CHAINS];
  logic settled [CHAINS];
  int arrival [CHAINS];
  int first_mismatch [CHAINS];
  int finished_clocks;

  logic mclk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CFG_CLK_CHAIN-1:0] mclk_scan_in = '0;
  logic cfg_clk_scan_in = 1'b0;
  wire [CHAINS-1:0] scan_in = {cfg_clk_scan_in, mclk_scan_in};
  wire [CHAINS-1:0] scan_out;

  lodwar_mcs dut (
    .mclk(mclk),
    .cfg_clk(cfg_clk),
    .mclk_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cfg_clk runs a quarter period behind mclk, as the two are asynchronous
  initial begin
    #(HALF_PERIOD);
    forever #(HALF_PERIOD) mclk = ~mclk;
  end

  initial begin
    #(1.5 * HALF_PERIOD);
    forever #(HALF_PERIOD) cfg_clk = ~cfg_clk;
  end

  // Each chain gets its own stream, so that two chains shorted together cannot both pass
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned state;
    string name;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      name = $sformatf("chain%0d_inversions=%%d", chain);
      if (!$value$plusargs(name, inversions[chain])) begin
        $display("chain %0d: no inversion count given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      inverted[chain] = inversions[chain] % 2;
      if (length[chain] > longest) begin
        longest = length[chain];
      end

      // The first bit is a one after a run of zeros, so that the first change of scan_out
      // gives the length
      state = 32'h9e37_79b9 * (chain + 1);
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
        state = next_random(state);
        pattern[chain][bit_index] = state[0];
      end
      arrival[chain] = -1;
      first_mismatch[chain] = -1;
    end

    // Zeros fill every chain before the pattern starts, and flush it out after
    pattern_start = longest + 4;
    total_cycles = pattern_start + PATTERN_BITS + longest + 4;
    ready = 1'b1;
  end

  function automatic bit stimulus(int chain, int cycle);
    int bit_index = cycle - pattern_start;
    if (bit_index < 0 || bit_index >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[chain][bit_index];
  endfunction

  // Called once per cycle on the chain's falling clock edge. scan_out then shows the bit that
  // entered length cycles before, and scan_in takes the bit for the next rising edge.
  function automatic void shift(int chain, int cycle, logic observed, output logic next_in);
    logic expected;

    if (cycle >= length[chain]) begin
      expected = stimulus(chain, cycle - length[chain]) ^ inverted[chain];
      if (observed !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
    end
    if (cycle == pattern_start) begin
      settled[chain] = observed;
    end else if (cycle > pattern_start && arrival[chain] < 0 && observed !== settled[chain]) begin
      arrival[chain] = cycle - pattern_start;
    end
    next_in = stimulus(chain, cycle);
  endfunction

  initial begin
    logic next_in;
    wait (ready);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge mclk);
      for (int chain = 0; chain < CFG_CLK_CHAIN; chain++) begin
        shift(chain, cycle, scan_out[chain], next_in);
        mclk_scan_in[chain] = next_in;
      end
    end
    finished_clocks++;
  end

  initial begin
    logic next_in;
    wait (ready);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge cfg_clk);
      shift(CFG_CLK_CHAIN, cycle, scan_out[CFG_CLK_CHAIN], next_in);
      cfg_clk_scan_in = next_in;
    end
    finished_clocks++;
  end

  // Report
  initial begin
    int failed;
    wait (ready);
    wait (finished_clocks == 2);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && arrival[chain] == length[chain]) begin
        $display("chain %0d: PASS, %0d flops, %0s, %0d bits arrived after %0d cycles",
                 chain, length[chain], inverted[chain] ? "inverted" : "true", PATTERN_BITS,
                 arrival[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d flops, %0s, first change %0s, %0d of %0d bits wrong%0s",
                 chain, length[chain], inverted[chain] ? "inverted" : "true",
                 arrival[chain] < 0 ? "never" : $sformatf("after %0d cycles", arrival[chain]),
                 mismatches[chain], total_cycles - length[chain],
                 mismatches[chain] == 0 ? "" : $sformatf(" from cycle %0d", first_mismatch[chain]));
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
