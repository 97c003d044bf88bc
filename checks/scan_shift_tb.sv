// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int CHECKED_CYCLES = 256;
  localparam int LONGEST = max_length();
  localparam int CYCLES = LONGEST + CHECKED_CYCLES;

  function automatic int max_length();
    int longest;
    longest = 1;
    for (int i = 0; i < CHAINS; i++)
      if (CHAIN_LENGTH[i] > longest)
        longest = CHAIN_LENGTH[i];
    return longest;
  endfunction

  logic clk;
  logic ring_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  mtr dut (
    .clk(clk),
    .rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .req0_valid(1'b0),
    .req0_index('0),
    .req0_length('0),
    .req0_seq('0),
    .req1_valid(1'b0),
    .req1_index('0),
    .req1_length('0),
    .req1_seq('0),
    .req2_valid(1'b0),
    .req2_index('0),
    .req2_length('0),
    .req2_seq('0),
    .req3_valid(1'b0),
    .req3_index('0),
    .req3_length('0),
    .req3_seq('0),
    .hdr_in_valid(1'b0),
    .hdr_in_data('0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both shift clocks come from the tester in phase
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  logic [CHAINS-1:0] sent [CYCLES + 1];
  logic [CHAINS-1:0] seen [CYCLES + 1];

  // Count the cycles in which a chain's output matches its input after a given delay
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count;
    count = 0;
    for (int n = delay; n <= CYCLES; n++)
      if (seen[n][chain] !== (sent[n - delay + 1][chain] ^ inverted))
        count++;
    return count;
  endfunction

  int failed;

  initial begin
    // Shift a random stream into every chain
    scan_en = 1'b1;
    for (int n = 1; n <= CYCLES; n++)
      sent[n] = CHAINS'($urandom);
    $display("shift: %0d chains, longest %0d flops, %0d cycles at %0.0f MHz", CHAINS, LONGEST, CYCLES,
             1000.0 / PERIOD_NS);
    scan_in = sent[1];
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      if (n < CYCLES)
        scan_in = sent[n + 1];
      if (n % 500 == 0)
        $display("shift: cycle %0d of %0d", n, CYCLES);
    end

    // Judge each chain by its own length and parity
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      bit found_inverted;
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("chain %0d: FAIL, the netlist gives it no length", chain);
        failed++;
        continue;
      end
      errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
      if (errors == 0) begin
        $display("chain %0d: PASS, %0d flops, %0s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverted" : "not inverted");
        continue;
      end
      failed++;
      found = 0;
      for (int delay = 1; delay <= CYCLES - 64 && found == 0; delay++)
        for (int inverted = 0; inverted < 2 && found == 0; inverted++)
          if (mismatches(chain, delay, inverted) == 0) begin
            found = delay;
            found_inverted = inverted;
          end
      if (found > 0)
        $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d flops; the pattern leaves after %0d cycles, %0s",
                 chain, errors, CYCLES - CHAIN_LENGTH[chain] + 1, CHAIN_LENGTH[chain], found,
                 found_inverted ? "inverted" : "not inverted");
      else
        $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d flops, and no other delay fits",
                 chain, errors, CYCLES - CHAIN_LENGTH[chain] + 1, CHAIN_LENGTH[chain]);
    end

    if (failed > 0)
      $fatal(1, "shift: %0d of %0d chains fail", failed, CHAINS);
    $display("shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
