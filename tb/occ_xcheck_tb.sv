// Four-state output check
`timescale 1ns/1ps

module occ_xcheck_tb;

  localparam real CLK_PERIOD_NS = 13.333;
  localparam real VCLK_PERIOD_NS = 14.993;
  localparam real RESET_NS = 100.0;
  localparam int COLUMNS = 240;
  localparam int CASE_LINES = 8192;
  localparam int CYCLE_LIMIT = 8000;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic vclk = 1'b0;
  logic rst_n = 1'b0;
  logic vrst_n = 1'b0;
  logic in_valid;
  logic in_ready;
  logic in_cfg;
  logic [71:0] in_data;
  logic lbl_valid;
  logic lbl_ready = 1'b1;
  logic [31:0] lbl_data;
  logic [7:0] scan_out;

  occ dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_cfg(in_cfg),
    .in_data(in_data),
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

  // Stimulus
  string stim_file = "tests/cases/rows3.stim.hex";
  logic [75:0] stim [0:CASE_LINES-1];
  int lines = 0;
  int expected_labels = 0;
  int line = 0;
  int labels = 0;
  int core_cycles = 0;
  int vector_cycles = 0;
  int unknowns = 0;
  bit checking = 1'b0;
  bit feeding = 1'b0;

  assign in_valid = feeding && line < lines;
  assign in_cfg = stim[line][72];
  assign in_data = stim[line][71:0];

  // Offer beats and count them as they are taken
  int data_beats = 0;
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      line <= line + 1;
      if (!in_cfg)
        data_beats <= data_beats + 1;
      if (!in_cfg && (data_beats + 1) % (2 * COLUMNS) == 0)
        $display("xcheck: row %0d taken at %0t", (data_beats + 1) / (2 * COLUMNS) - 1, $time);
    end
  end

  always @(posedge vclk) begin
    if (lbl_valid && lbl_ready) begin
      labels <= labels + 1;
      if ((labels + 1) % COLUMNS == 0)
        $display("xcheck: %0d labels received at %0t", labels + 1, $time);
    end
  end

  // Sample the outputs in the middle of every cycle
  task automatic unknown(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("xcheck: %s is %b at %0t", name, value, $time);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(in_ready))
        unknown("in_ready", 32'(in_ready));
      if ($isunknown(scan_out))
        unknown("scan_out", 32'(scan_out));
    end
  end

  always @(negedge vclk) begin
    if (checking) begin
      vector_cycles++;
      if ($isunknown(lbl_valid))
        unknown("lbl_valid", 32'(lbl_valid));
      if ($isunknown(lbl_data))
        unknown("lbl_data", lbl_data);
      if ($isunknown(scan_out))
        unknown("scan_out", 32'(scan_out));
    end
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("stim=%s", stim_file));
    for (int i = 0; i < CASE_LINES; i++)
      stim[i] = '0;
    $readmemh(stim_file, stim);
    lines = -1;
    for (int i = 0; i < CASE_LINES && lines < 0; i++)
      if (stim[i][75])
        lines = i;
    if (lines <= 0) begin
      $display("xcheck: FAIL, %s has no beats or no end line", stim_file);
      $finish;
    end
    for (int i = 0; i < lines; i++)
      if (!stim[i][72])
        expected_labels++;
    expected_labels = expected_labels / 2;
    $display("xcheck: %s, %0d beats, %0d labels expected", stim_file, lines, expected_labels);

    // Both resets from an unknown start
    // Checking starts with the resets asserted, because every output must
    // already be defined while its domain is held in reset.
    #(CLK_PERIOD_NS);
    checking = 1'b1;
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge vclk);
    vrst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    @(negedge clk);
    feeding = 1'b1;
    while (labels < expected_labels && core_cycles < CYCLE_LIMIT)
      @(negedge clk);

    // Let the last label settle
    repeat (8)
      @(negedge vclk);

    if (labels != expected_labels)
      $display("xcheck: FAIL, %0d of %0d labels received in %0d core cycles", labels, expected_labels, core_cycles);
    else if (unknowns != 0)
      $display("xcheck: FAIL, %0d unknown samples in %0d core and %0d vector cycles", unknowns, core_cycles, vector_cycles);
    else
      $display("xcheck: PASS, no unknown output in %0d core and %0d vector cycles, %0d labels", core_cycles, vector_cycles, labels);
    $finish;
  end

endmodule
