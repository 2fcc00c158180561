// =============================================================================
// scan_shift_checker.sv : drives and traces every scan chain
// =============================================================================
module scan_shift_checker #(
  parameter int CHAINS     = 8,
  parameter int MAX_LENGTH = 1000,
  parameter int WINDOW     = 128
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [31:0]       state    [CHAINS];

  int expected_flops;
  int total_length;
  int broken;

  // Pattern per chain
  // Each chain gets its own LFSR seed, so that a chain joined to another
  // shows the wrong pattern rather than a shifted copy of its own.
  initial begin
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $fatal(1, "FAIL scan shift: no +flops= count of scan flops given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]  = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
    end

    // Length and polarity of each chain
    // A chain of L flops shows at its output the bit sent L cycles before,
    // inverted once for each SDFH stage and each stitching inverter.
    total_length = 0;
    broken       = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int polarity;
      found    = 0;
      polarity = 0;
      for (int length = 1; length <= MAX_LENGTH && found == 0; length++) begin
        for (int invert = 0; invert < 2 && found == 0; invert++) begin
          int matched;
          matched = 1;
          for (int cycle = length; cycle < CYCLES && matched == 1; cycle++) begin
            if ((received[cycle][chain] ^ invert[0]) != sent[cycle - length][chain]) begin
              matched = 0;
            end
          end
          if (matched == 1) begin
            found    = length;
            polarity = invert;
          end
        end
      end
      if (found == 0) begin
        $display("FAIL chain %0d: the pattern does not come out of scan_out[%0d] within %0d flops",
                 chain, chain, MAX_LENGTH);
        broken++;
      end else begin
        if (polarity == 1) begin
          $display("PASS chain %0d: %0d flops, pattern intact, inverted", chain, found);
        end else begin
          $display("PASS chain %0d: %0d flops, pattern intact", chain, found);
        end
        total_length += found;
      end
    end

    if (broken == 0 && total_length != expected_flops) begin
      $display("FAIL scan shift: the chains hold %0d flops, the netlists %0d scan flops",
               total_length, expected_flops);
      broken++;
    end
    if (broken != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken or flops missing", broken, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total_length);
    $finish;
  end

endmodule
