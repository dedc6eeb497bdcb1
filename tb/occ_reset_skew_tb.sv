// Core reset alone against the label output, with skewed clears
//
// Runs on a flattened netlist of the block in which every asynchronous reset
// pin has a delay of its own (scripts/reset_skew.sh). A label source takes
// the place of the traceback's label register, so that the FIFO can be
// filled at once and to any pointer. The source's register is cleared by the
// core reset after a delay of its own, as the register it replaces.
//
// Each round drops rst_n alone at a given offset after a vclk edge, with the
// vector reset high throughout, in one of three states:
//   empty: every label written has been taken, and both pointers stand at a
//          nonzero count;
//   flowing: labels in the FIFO and lbl_ready high;
//   held: labels in the FIFO and an offered label not taken until 100 ns
//         after the reset ends.
// Every label is {~n, n} for its write count n. A taken label fails the run if
// its two halves disagree (a word that mixes labels), if it is not the next
// label owed, or if it was written before the reset and loaded later than
// WINDOW_EDGES vclk edges after rst_n fell. A label that was offered must stay
// offered and unchanged until it is taken.
`timescale 1ns/1ps

module occ_reset_skew_tb;

  localparam real CLK_PERIOD_NS = 13.333;
  localparam real VCLK_PERIOD_NS = 14.993;
  localparam real RESET_NS = 60.0;
  localparam real SOURCE_SKEW_NS = 0.2;
  localparam real STEP_NS = 0.1;
  localparam int WINDOW_EDGES = 3;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic vclk = 1'b0;
  logic rst_n = 1'b0;
  logic vrst_n = 1'b0;
  logic in_ready;
  logic lbl_valid;
  logic lbl_ready = 1'b1;
  logic [31:0] lbl_data;
  logic [7:0] scan_out;

  occ dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_cfg(1'b0),
    .in_data(72'd0),
    .vclk(vclk),
    .vrst_n(vrst_n),
    .lbl_valid(lbl_valid),
    .lbl_ready(lbl_ready),
    .lbl_data(lbl_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(VCLK_PERIOD_NS / 2) vclk = ~vclk;

  // Label source
  // It writes while enabled and the FIFO has room, as the traceback does.
  wire source_rst_n;
  assign #(SOURCE_SKEW_NS) source_rst_n = dut.core_rst_n;

  bit source_on = 1'b0;
  logic source_valid;
  logic [31:0] source_data;
  int unsigned written = 0;
  localparam int LABEL_LIMIT = 65536;
  int write_epoch [LABEL_LIMIT];
  int unsigned resets = 0;

  always @(posedge clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_valid <= 1'b0;
    end else if (source_on && 32'(dut.fifo_level) + 32'(source_valid) < 16) begin
      source_valid <= 1'b1;
      source_data <= {~16'(written), 16'(written)};
      // A write at an edge after rst_n fell belongs to the interrupted stream
      write_epoch[written % LABEL_LIMIT] = rst_n ? int'(resets) : int'(resets) - 1;
      written++;
    end else begin
      source_valid <= 1'b0;
    end
  end

  initial begin
    force dut.\u_traceback.label_valid = source_valid;
    force dut.\u_traceback.label_data = source_data;
  end

  // Output checks
  int failures = 0;
  int unsigned edges = 0;
  int unsigned fall_edge = 0;
  int unsigned load_edge = 0;
  int unsigned owed = 0;
  int unsigned taken = 0;
  int unsigned late_loads = 0;
  bit previous_valid = 1'b0;
  bit previous_taken = 1'b0;
  logic [31:0] previous_data = '0;
  bit checking = 1'b0;
  string state_name = "power-up";
  real offset_ns = 0.0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("reset_skew: FAIL at %0t, %s, rst_n fell %0.1f ns after a vclk edge: %s", $time, state_name, offset_ns,
               text);
  endtask

  always @(posedge vclk) begin
    edges++;
    if (checking) begin
      if (previous_valid && !previous_taken && !(lbl_valid && lbl_data === previous_data))
        fail($sformatf("offered label %08h withdrawn or changed before it was taken", previous_data));
      if (lbl_valid && (!previous_valid || previous_taken))
        load_edge = edges - 1;
      if (lbl_valid && lbl_ready)
        take(lbl_data);
    end
    previous_valid = lbl_valid;
    previous_taken = lbl_valid && lbl_ready;
    previous_data = lbl_data;
  end

  task automatic take(input logic [31:0] label);
    int unsigned n;
    taken++;
    if ($isunknown(label) || label[31:16] !== ~label[15:0]) begin
      fail($sformatf("word %08h is no label, it mixes two", label));
      return;
    end
    n = label[15:0];
    if (n < owed) begin
      fail($sformatf("label %0d offered again, %0d is owed", n, owed));
      return;
    end
    if (n >= written) begin
      fail($sformatf("label %0d was never written", n));
      return;
    end
    for (int unsigned m = owed; m < n; m++)
      if (write_epoch[m] == int'(resets))
        fail($sformatf("label %0d skipped, and no reset has dropped it", m));
    if (write_epoch[n] < int'(resets) && load_edge > fall_edge + WINDOW_EDGES) begin
      fail($sformatf("label %0d of the interrupted stream loaded at vclk edge %0d after rst_n fell", n,
                     load_edge - fall_edge));
      late_loads++;
    end
    owed = n + 1;
  endtask

  // Rounds
  task automatic core_reset(input real offset);
    @(posedge vclk);
    #(offset);
    resets++;
    fall_edge = edges;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic round(input int state, input real offset, input int count);
    int quiet;
    offset_ns = offset;
    source_on = 1'b1;
    lbl_ready = 1'b1;
    case (state)
      0: begin
        state_name = "empty";
        wait (written >= count);
        source_on = 1'b0;
        quiet = 0;
        while (quiet < 6) begin
          @(posedge vclk);
          quiet = (!lbl_valid && dut.fifo_level == 0 && !source_valid) ? quiet + 1 : 0;
        end
        core_reset(offset);
      end
      1: begin
        state_name = "flowing";
        wait (written >= count);
        core_reset(offset);
        source_on = 1'b0;
      end
      default: begin
        state_name = "held";
        wait (written >= count);
        @(negedge vclk);
        lbl_ready = 1'b0;
        core_reset(offset);
        source_on = 1'b0;
        #(100.0);
        @(negedge vclk);
        lbl_ready = 1'b1;
      end
    endcase
    source_on = 1'b0;
    // Let the flush end and the output drain before the next round
    repeat (24)
      @(posedge vclk);
  endtask

  initial begin
    int rounds;
    int count;
    real offset;
    $timeformat(-9, 1, " ns", 0);

    // Both resets from an unknown start
    #(100.0);
    rst_n = 1'b1;
    vrst_n = 1'b1;
    repeat (8)
      @(posedge vclk);
    checking = 1'b1;

    rounds = 0;
    for (int state = 0; state < 3; state++) begin
      offset = 0.0;
      while (offset < VCLK_PERIOD_NS) begin
        // A count that leaves the pointers away from zero and varies by round
        count = written + 5 + (rounds * 7) % 27;
        round(state, offset, count);
        rounds++;
        offset += STEP_NS;
      end
    end

    if (taken == 0)
      fail("no label was taken");
    if (written >= LABEL_LIMIT)
      fail($sformatf("%0d labels written, more than the %0d that the check can tell apart", written, LABEL_LIMIT));
    if (failures == 0)
      $display("reset_skew: PASS, %0d core resets, %0d labels written and %0d taken", rounds, written, taken);
    else
      $display("reset_skew: FAIL, %0d failures in %0d core resets (%0d labels loaded after the window)", failures, rounds,
               late_loads);
    $finish;
  end

endmodule
