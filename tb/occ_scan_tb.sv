// Scan shift through every chain
`timescale 1ns/1ps

module occ_scan_tb;

  localparam real PERIOD_NS = 50.0;
  localparam real VCLK_PHASE_NS = 17.0;
  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic vclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire in_ready;
  wire lbl_valid;
  wire [31:0] lbl_data;

  occ dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_cfg(1'b0),
    .in_data(72'd0),
    .vclk(vclk),
    .vrst_n(1'b1),
    .lbl_valid(lbl_valid),
    .lbl_ready(1'b0),
    .lbl_data(lbl_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain 7 shifts on vclk, the others on clk
  initial begin
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    #(VCLK_PHASE_NS);
    forever #(PERIOD_NS / 2) vclk = ~vclk;
  end

  // Chain lengths and pattern
  int length [CHAINS];
  int pattern_bits = 0;
  bit pattern [CHAINS][MAX_BITS];
  int checked [CHAINS];
  int errors [CHAINS];
  int reports = 0;
  bit done [CHAINS];
  bit start = 1'b0;

  // Fill the pattern from a 32-bit xorshift generator
  task automatic make_pattern(input int seed);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ seed;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < pattern_bits; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][k] = state[0];
      end
    end
  endtask

  // Shift one chain: drive at the falling edge, compare before the next rising edge
  // The bit driven before rising edge k reaches scan_out after edge k + length - 1,
  // so it is compared at the falling edge that precedes edge k + length.
  task automatic shift_chain(input int c);
    logic expected;
    for (int edge_index = 0; edge_index < length[c] + pattern_bits; edge_index++) begin
      if (c == CHAINS - 1)
        @(negedge vclk);
      else
        @(negedge clk);
      if (edge_index >= length[c]) begin
        expected = pattern[c][edge_index - length[c]];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors[c]++;
          reports++;
          if (reports <= REPORT_LIMIT)
            $display("scan_shift: chain %0d, bit %0d: scan_out %b, expected %b at %0t", c, edge_index - length[c],
              scan_out[c], expected, $time);
        end
      end
      scan_in[c] = (edge_index < pattern_bits) ? pattern[c][edge_index] : 1'b0;
    end
    done[c] = 1'b1;
  endtask

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    initial begin
      wait (start);
      shift_chain(c);
    end
  end

  initial begin
    int seed;
    int flops;
    int longest;
    string plusarg;
    int failures;
    $timeformat(-9, 0, " ns", 0);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      plusarg = $sformatf("chain%0d=%%d", c);
      if (!$value$plusargs(plusarg, flops) || flops <= 0) begin
        $display("scan_shift: FAIL, no length for chain %0d", c);
        $finish;
      end
      length[c] = flops;
      if (length[c] > longest)
        longest = length[c];
      checked[c] = 0;
      errors[c] = 0;
      done[c] = 1'b0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Shift twice the longest chain, so that every flop holds both levels
    pattern_bits = 2 * longest;
    if (pattern_bits > MAX_BITS) begin
      $display("scan_shift: FAIL, chains longer than the bench's pattern store");
      $finish;
    end
    make_pattern(seed);
    $display("scan_shift: %0d-bit pattern, longest chain %0d flops, seed %0d", pattern_bits, longest, seed);

    start = 1'b1;

    // Progress
    while (!(done[0] && done[1] && done[2] && done[3] && done[4] && done[5] && done[6] && done[7])) begin
      #(200 * PERIOD_NS);
      $display("scan_shift: %0t, %0d bits compared", $time, checked[0] + checked[1] + checked[2] + checked[3]
        + checked[4] + checked[5] + checked[6] + checked[7]);
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", c, length[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] != pattern_bits)
        failures++;
    end
    if (failures == 0)
      $display("scan_shift: PASS, every chain returned the pattern after exactly its length");
    else
      $display("scan_shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end

endmodule
