// Held label taken across a core reset
`timescale 1ns/100fs

module occ_reset_take_tb;

  localparam real CLK_PERIOD_NS = 13.333;
  localparam real VCLK_PERIOD_NS = 14.993;
  localparam real RESET_NS = 60.0;
  localparam real START_RESET_NS = 100.0;
  localparam int COLUMNS = 240;
  localparam int FLOW_LABELS = 4;
  localparam int HOLD_EDGES = 8;
  localparam int LOAD_EDGES = 3;
  localparam int EDGES_AFTER_RISE = 6;
  localparam int NEW_LABELS = 8;
  localparam int LOG_WORDS = 16384;
  localparam real FLOW_LIMIT_NS = 12000.0;
  localparam real NEW_ROW_LIMIT_NS = 12000.0;

  logic clk = 1'b0;
  logic vclk = 1'b0;
  logic rst_n = 1'b0;
  logic vrst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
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
    .in_cfg(1'b0),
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

  // Offer beats
  // Candidate c of beat n carries the vector 3n + c, so every label of a run
  // has a word of its own and a repeated word is a repeated label.
  int unsigned beats = 0;

  assign in_data = {24'((beats * 32'h9e3779b1) >> 8), 16'(3 * beats + 2), 16'(3 * beats + 1), 16'(3 * beats)};

  always @(posedge clk) begin
    if (in_valid && in_ready)
      beats <= beats + 1;
  end

  // Log the words written into the label FIFO
  logic [31:0] written [LOG_WORDS];
  int written_count = 0;

  always @(posedge clk) begin
    if (dut.fifo_write === 1'b1) begin
      if (written_count < LOG_WORDS)
        written[written_count] = dut.fifo_data;
      written_count++;
    end
  end

  // Case state
  real phase_ns = 7.5;
  int take_edge = 1;
  string case_name;
  int verdict = 0;
  int failures = 0;
  bit fell = 1'b0;
  bit holding = 1'b0;
  bit held_taken = 1'b0;
  bit new_started = 1'b0;
  logic [31:0] held;
  int fall_written = 0;
  int owed = 0;
  int new_next = 0;
  int new_taken = 0;
  int interrupted_taken = 0;
  int taken = 0;
  int edges = 0;
  int fall_edge = 0;
  int rise_edge = 0;
  int load_edge = 0;
  bit previous_valid = 1'b0;
  bit previous_taken = 1'b0;
  bit last_valid = 1'b0;
  logic [31:0] last_taken;

  function automatic string word(logic [31:0] label);
    return $sformatf("%08h (column %0d)", label, label[29:22]);
  endfunction

  function automatic string edge_name(int edge_index);
    if (rise_edge == 0 || edge_index <= rise_edge - fall_edge)
      return $sformatf("e%0d", edge_index);
    return $sformatf("e%0d (edge %0d after rst_n rises)", edge_index, edge_index - (rise_edge - fall_edge));
  endfunction

  task automatic fail(input string text);
    if (verdict == 0) begin
      $display("reset_take: %s: FAIL, %s", case_name, text);
      verdict = -1;
      failures++;
    end
  endtask

  task automatic pass(input string text);
    if (verdict == 0) begin
      $display("reset_take: %s: PASS, %s", case_name, text);
      verdict = 1;
    end
  endtask

  function automatic int interrupted_index(logic [31:0] label);
    for (int i = 0; i < fall_written && i < LOG_WORDS; i++)
      if (written[i] == label)
        return i;
    return -1;
  endfunction

  // Sort a take after the held label into the interrupted row or the new row 0
  task automatic later_take(input logic [31:0] label, input int edge_index);
    int index;
    int loaded;
    loaded = load_edge - fall_edge;
    if (label == held) begin
      fail($sformatf("label %s taken twice, again at %s", word(label), edge_name(edge_index)));
      return;
    end
    index = interrupted_index(label);
    if (!new_started && index >= 0 && index == owed && loaded >= 1 && loaded <= LOAD_EDGES) begin
      $display("reset_take: %s: label %s of the interrupted row loaded at e%0d and taken at %s", case_name,
               word(label), loaded, edge_name(edge_index));
      owed++;
      interrupted_taken++;
      return;
    end
    if (index >= 0 && index != owed) begin
      fail($sformatf("label %s, written before the reset, taken at %s out of order or a second time", word(label),
                     edge_name(edge_index)));
      return;
    end
    if (index >= 0) begin
      fail($sformatf("label %s of the interrupted row loaded at %s and taken at %s", word(label), edge_name(loaded),
                     edge_name(edge_index)));
      return;
    end
    if (!new_started) begin
      if (label[29:22] != 8'(COLUMNS - 1)) begin
        fail($sformatf("first label after the flush is %s at %s, not column %0d of the new row 0", word(label),
                       edge_name(edge_index), COLUMNS - 1));
        return;
      end
      new_started = 1'b1;
      new_next = fall_written;
      $display("reset_take: %s: column %0d of the new row 0 taken at %s", case_name, COLUMNS - 1,
               edge_name(edge_index));
    end
    if (new_next >= written_count || new_next >= LOG_WORDS || written[new_next] != label) begin
      fail($sformatf("label %s taken at %s is not the next label written after the reset", word(label),
                     edge_name(edge_index)));
      return;
    end
    new_next++;
    new_taken++;
    if (new_taken == NEW_LABELS)
      pass($sformatf("held label taken at %s, %0d of the interrupted row after it, then %0d of the new row 0",
                     edge_name(take_edge), interrupted_taken, new_taken));
  endtask

  // Check every take
  always @(posedge vclk) begin
    edges++;
    if (lbl_valid === 1'b1 && !(previous_valid && !previous_taken))
      load_edge = edges - 1;
    if (lbl_valid === 1'b1 && lbl_ready === 1'b1) begin
      taken++;
      if (last_valid && lbl_data === last_taken && fell)
        fail($sformatf("label %s taken twice in a row, at %s", word(lbl_data), edge_name(edges - fall_edge)));
      if (last_valid && lbl_data === last_taken && !fell)
        fail($sformatf("label %s taken twice in a row before the reset", word(lbl_data)));
      if (holding) begin
        holding = 1'b0;
        held_taken = 1'b1;
        $display("reset_take: %s: held label %s taken at %s", case_name, word(lbl_data), edge_name(edges - fall_edge));
        if (edges - fall_edge != take_edge)
          fail($sformatf("held label taken at %s, lbl_ready rose only for %s", edge_name(edges - fall_edge),
                         edge_name(take_edge)));
      end else if (held_taken) begin
        later_take(lbl_data, edges - fall_edge);
      end else if (fell) begin
        fail($sformatf("label %s taken at %s before the held label", word(lbl_data), edge_name(edges - fall_edge)));
      end
      last_valid = 1'b1;
      last_taken = lbl_data;
    end
    previous_valid = lbl_valid === 1'b1;
    previous_taken = lbl_valid === 1'b1 && lbl_ready === 1'b1;
  end

  // Watch the held label until it is taken
  always @(lbl_valid or lbl_data) begin
    if (holding && !(lbl_valid === 1'b1 && lbl_data === held))
      fail($sformatf("held label %s changed to valid %b, %08h at %0.3f ns, %0d vclk edges after rst_n fell",
                     word(held), lbl_valid, lbl_data, $realtime, edges - fall_edge));
  end

  // Fail before vectors repeat
  always @(beats) begin
    if (3 * beats + 2 > 16'hffff)
      fail($sformatf("%0d beats offered, so vectors repeat and labels can no longer be told apart", beats));
  end

  // Fail when the log overflows
  always @(written_count) begin
    if (written_count > LOG_WORDS)
      fail($sformatf("more than %0d words written into the FIFO", LOG_WORDS));
  end

  // Reset both domains and start the beats
  task automatic start_both;
    rst_n = 1'b0;
    vrst_n = 1'b0;
    in_valid = 1'b0;
    lbl_ready = 1'b1;
    #(START_RESET_NS);
    @(negedge vclk);
    vrst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b1;
  endtask

  // Raise lbl_ready halfway between the last edge before the chosen one and that edge
  task automatic release_ready(input realtime edge_before_fall);
    realtime target;
    realtime start;
    target = edge_before_fall + take_edge * VCLK_PERIOD_NS;
    start = take_edge == 1 ? $realtime : target - VCLK_PERIOD_NS;
    #((start + target) / 2 - $realtime);
    lbl_ready = 1'b1;
  endtask

  // Hold a label, reset the core alone and take the label at the chosen edge
  task automatic core_reset_case;
    realtime edge_time;
    int first_taken;

    // Let labels flow, then hold one on offer
    first_taken = taken;
    fork
      wait (taken >= first_taken + FLOW_LABELS);
      #(FLOW_LIMIT_NS);
    join_any
    disable fork;
    if (taken < first_taken + FLOW_LABELS) begin
      fail($sformatf("only %0d labels taken in %0.0f ns of traffic", taken - first_taken, FLOW_LIMIT_NS));
      return;
    end
    @(negedge vclk);
    lbl_ready = 1'b0;
    repeat (HOLD_EDGES)
      @(posedge vclk);

    // Drop rst_n alone between two vclk edges
    edge_time = $realtime;
    #(phase_ns);
    if (lbl_valid !== 1'b1) begin
      fail($sformatf("no label on offer %0d vclk edges after lbl_ready fell", HOLD_EDGES));
      return;
    end
    held = lbl_data;
    fall_written = written_count;
    owed = interrupted_index(held) + 1;
    if (owed == 0) begin
      fail($sformatf("label %s on offer was never written into the FIFO", word(held)));
      return;
    end
    fall_edge = edges;
    holding = 1'b1;
    fell = 1'b1;
    rst_n = 1'b0;
    $display("reset_take: %s: rst_n falls at %0.3f ns with label %s on offer and %0d more in the FIFO", case_name,
             $realtime, word(held), fall_written - owed);

    // Release lbl_ready and rst_n
    fork
      release_ready(edge_time);
      begin
        #(RESET_NS);
        rst_n = 1'b1;
        rise_edge = edges;
      end
    join

    // Wait for the new row 0
    #(NEW_ROW_LIMIT_NS);
    if (!held_taken)
      fail("held label never taken");
    else if (!new_started)
      fail($sformatf("no label of the new row 0 taken within %0.0f ns of the reset", NEW_ROW_LIMIT_NS));
    else
      fail($sformatf("only %0d labels of the new row 0 taken within %0.0f ns of the reset", new_taken,
                     NEW_ROW_LIMIT_NS));
  endtask

  // Run one case
  task automatic run_case;
    int edges_low;
    case_name = $sformatf("fall %0.1f ns after a vclk edge, take at e%0d", phase_ns, take_edge);
    verdict = 0;
    fell = 1'b0;
    held_taken = 1'b0;
    new_started = 1'b0;
    new_taken = 0;
    interrupted_taken = 0;
    rise_edge = 0;
    $display("reset_take: %s: started at %0.3f ns", case_name, $realtime);

    // Check the case against the sweep
    edges_low = 0;
    while ((edges_low + 1) * VCLK_PERIOD_NS - phase_ns < RESET_NS)
      edges_low++;
    if (phase_ns <= 0.0 || phase_ns >= VCLK_PERIOD_NS)
      fail($sformatf("phase %0.3f ns is not between two vclk edges", phase_ns));
    else if (take_edge < 1 || take_edge > edges_low + EDGES_AFTER_RISE)
      fail($sformatf("e%0d is outside e1 to e%0d", take_edge, edges_low + EDGES_AFTER_RISE));

    // Run until a verdict
    if (verdict == 0) begin
      fork
        core_reset_case();
        wait (verdict != 0);
      join_any
      disable fork;
    end
    holding = 1'b0;
    fell = 1'b0;
  endtask

  // Run the cases in turn, given as phase/edge pairs
  initial begin
    string list;
    int item_start;
    int count;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cases=%s", list))
      list = "";
    count = 0;
    start_both();
    item_start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if ($sscanf(list.substr(item_start, i - 1), "%f/%d", phase_ns, take_edge) != 2) begin
          $display("reset_take: FAIL, can't read case %0d of +cases=%s", count + 1, list);
          $finish;
        end
        item_start = i + 1;
        count++;
        run_case();

        // Start both domains again after a failure
        if (verdict < 0)
          start_both();
      end
    end
    $display("reset_take: %0d cases run, %0d failed", count, failures);
    $finish;
  end

endmodule
