`timescale 1ns/1ps

// Scan shift through every chain of a gate-level netlist
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int ENTRY_FLOPS = `SCAN_ENTRY_FLOPS;
  localparam int NETLIST_FLOPS = `SCAN_FLOPS;
  localparam int LENGTH_LIMIT = 500;
  localparam int LONGEST = LENGTH_LIMIT + ENTRY_FLOPS + 64;
  localparam int CYCLES = 2 * LONGEST;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  // The scan clock drives every tree through the clock multiplexers in test_mode
  `SCAN_TOP dut (
`ifdef SCAN_TEST_CLOCK
    .clk_test  (clock),
    .clk_dsp   (1'b0),
    .clk_otn   (1'b0),
    .clk_apb   (1'b0),
`else
    .clk_dsp   (clock),
`endif
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];

  // Each chain gets its own pseudo-random stream, so swapped chains show too
  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'h85EB_CA6B * (cycle + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[0] ^ state[7] ^ state[19];
  endfunction

  // Delay at which a chain's output repeats its input, or 0
  function automatic int chain_delay(int chain, output bit inverted);
    for (int delay = 1; delay <= LONGEST; delay++) begin
      bit agrees;
      inverted = received[chain][delay] ^ sent[chain][0];
      agrees = 1'b1;
      for (int cycle = delay; cycle < CYCLES && agrees; cycle++)
        agrees = (received[chain][cycle] ^ inverted) == sent[chain][cycle - delay];
      if (agrees)
        return delay;
    end
    return 0;
  endfunction

  int shifting;
  int total_flops;
  int longest;

  initial begin

    // Shift: drive on the falling edge, sample the state of the last rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Every SDFH inverts, so a chain of an odd number of flops shows the complement
    shifting = 0;
    total_flops = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int delay;
      int flops;
      delay = chain_delay(chain, inverted);
      flops = delay - ENTRY_FLOPS;
      if (delay == 0) begin
        $display("chain %0d: the pattern never reaches scan_out", chain);
      end else if (flops < 1) begin
        $display("chain %0d: scan_out follows scan_in after %0d cycles, with no scan flop", chain, delay);
      end else if (inverted != flops[0]) begin
        $display("chain %0d: %0d flops, but the output is %0s", chain, flops,
                 inverted ? "inverted" : "not inverted");
      end else begin
        $display("chain %0d: %0d flops, output %0s", chain, flops, inverted ? "inverted" : "true");
        shifting++;
        total_flops += flops;
        if (flops > longest)
          longest = flops;
      end
    end

    $display("%s scan_shift %0d %0d", shifting == CHAINS ? "PASS" : "FAIL", shifting, CHAINS);
    $display("%s scan_flops %0d %0d", total_flops == NETLIST_FLOPS ? "PASS" : "FAIL", total_flops, NETLIST_FLOPS);
    $display("%s scan_length %0d %0d", longest > 0 && longest <= LENGTH_LIMIT ? "PASS" : "FAIL", longest, LENGTH_LIMIT);
    $finish;
  end

endmodule
