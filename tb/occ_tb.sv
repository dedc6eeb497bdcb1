// Occlusion classifier testbench
`timescale 1ns/1ps

module occ_tb;

  localparam int CASE_LINES = 8192;
  localparam int STREAM_LINES = 32768;
  localparam int STREAM_LABELS = 16384;
  localparam int MAX_ROWS = 128;
  localparam int COLUMNS = 240;
  localparam int ROW_BEATS = 2 * COLUMNS;
  localparam int FIFO_WORDS = 16;
  localparam int LATENCY_CYCLES = 11;
  localparam int CROSSING_EDGES = 4;
  localparam int DROPS_PER_RESET = 1;
  localparam int OLD_LABEL_EDGES = 3;
  localparam real VCLK_PERIOD_NS = 14.993;
  localparam real RESET_NS = 60.0;
  localparam real DRIVE_NS = 1.0;
  localparam real EDGE_GUARD_NS = 0.5;
  localparam real WATCHDOG_NS = 60000.0;
  localparam real TIME_LIMIT_NS = 4000000.0;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real clk_low_ns;
  real clk_high_ns;
  real vclk_phase_ns;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_cfg = 1'b0;
  logic [71:0] in_data = '0;
  logic vclk = 1'b0;
  logic vrst_n = 1'b1;
  logic lbl_valid;
  logic lbl_ready = 1'b0;
  logic [31:0] lbl_data;
  logic scan_mode = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run state
  bit failed = 1'b0;
  bit armed = 1'b0;
  bit arming = 1'b0;
  longint cycle = 0;
  longint vcycle = 0;
  realtime progress_time = 0;

  // Case file images
  logic [75:0] case_stim [0:CASE_LINES-1];
  logic [35:0] case_exp [0:CASE_LINES-1];

  // Current stream: beats to offer and labels to expect
  logic [72:0] stim_buf [0:STREAM_LINES-1];
  logic [31:0] exp_buf [0:STREAM_LABELS-1];
  int stim_len = 0;
  int exp_len = 0;
  int stream_rows = 0;
  int feed_idx = 0;
  int data_beats = 0;
  int rows_taken = 0;
  int label_idx = 0;
  realtime row_end_time [0:MAX_ROWS-1];
  bit row_lat_check [0:MAX_ROWS-1];
  longint first_block_cycle = 0;
  longint last_block_cycle = 0;
  int blocks_taken = 0;
  realtime last_label_time = 0;

  // Driver controls
  int valid_percent = 100;
  bit random_rates = 1'b0;
  int withdraw_percent = 0;
  int feed_stop_beats = -1;
  bit scramble = 1'b0;
  bit offer_after_ready = 1'b0;
  bit restart_after_ready = 1'b0;
  bit offered_stream = 1'b0;
  bit expect_take = 1'b0;

  // Sink controls
  int ready_percent = 100;
  bit ready_force_low = 1'b0;

  // Checker state
  bit lat_check = 1'b0;
  bit bank_check = 1'b1;
  bit skip_ok = 1'b0;
  int rows_dropped = 0;
  int vector_resets_unseen = 0;
  realtime vrst_release_time = 0;
  bit label_cleared = 1'b0;
  bit held_pending = 1'b0;
  logic [31:0] held_data;
  bit hold_active = 1'b0;
  logic [31:0] hold_data;
  longint offer_edge = 0;
  bit structure_mode = 1'b0;
  bit structure_start = 1'b1;
  int structure_column = COLUMNS - 1;
  int structure_rows = 0;
  int core_edges_since_release = 1000;
  int vector_edges_since_release = 1000;
  realtime vedge_time [0:255];

  // The stream that a core reset alone interrupted: the output register may still offer its next labels at the
  // first OLD_LABEL_EDGES vector-clock edges after rst_n falls
  logic [31:0] old_buf [0:STREAM_LABELS-1];
  int old_idx = 0;
  int old_len = 0;
  int old_rows = 0;
  bit old_skip = 1'b0;
  bit old_structure = 1'b0;
  int old_structure_column = COLUMNS - 1;
  bit old_open = 1'b0;
  longint old_last_edge = 0;
  int lat_rows = 0;
  int lat_worst_edges = 0;
  real lat_worst_ns = 0.0;

  // Report helpers
  function automatic string now_us();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    if (!failed)
      $display("[%s] %s: %s", now_us(), test_name, message);
  endfunction

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%s] %s: stream row %0d, %0d beats and %0d of %0d labels taken", now_us(), test_name,
               rows_taken, data_beats, label_idx, exp_len);
      $display("BENCH FAIL %s: %s", test_name, message);
      $finish;
    end
  endfunction

  function automatic string label_text(logic [31:0] label);
    return $sformatf("%08h (mode %0d column %0d confidence %0d vector %04h)", label, label[31:30], label[29:22],
                     label[21:16], label[15:0]);
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_vector_clock();
    #(vclk_phase_ns);
    forever begin
      vclk = 1'b1;
      #(7.497);
      vclk = 1'b0;
      #(7.496);
    end
  endtask

  // Keep asynchronous events away from rising clock edges so that their order is defined
  function automatic bit near_edge(real t, real first, real period);
    real offset;
    if (t < first - EDGE_GUARD_NS)
      return 1'b0;
    offset = (t - first) - period * $floor((t - first) / period);
    return (offset < EDGE_GUARD_NS) || (period - offset < EDGE_GUARD_NS);
  endfunction

  function automatic bit edge_free(real t);
    return !near_edge(t, clk_low_ns, period_ns) && !near_edge(t, vclk_phase_ns, VCLK_PERIOD_NS);
  endfunction

  function automatic real clear_time(real t, real length);
    for (int step = 0; step < 200; step++) begin
      if (edge_free(t) && edge_free(t + length))
        return t;
      t = t + 0.1;
    end
    return t;
  endfunction

  // Case files
  task automatic load_case(input string name, output int lines, output int labels);
    string stim_file;
    string exp_file;
    stim_file = {"tests/cases/", name, ".stim.hex"};
    exp_file = {"tests/cases/", name, ".exp.hex"};
    for (int i = 0; i < CASE_LINES; i++) begin
      case_stim[i] = '0;
      case_exp[i] = '0;
    end
    $readmemh(stim_file, case_stim);
    $readmemh(exp_file, case_exp);
    lines = -1;
    labels = -1;
    for (int i = 0; i < CASE_LINES; i++) begin
      if (lines < 0 && case_stim[i][75])
        lines = i;
      if (labels < 0 && case_exp[i][32])
        labels = i;
    end
    if (lines < 0)
      fail({stim_file, " is missing or has no end line"});
    if (labels < 0)
      fail({exp_file, " is missing or has no end line"});
  endtask

  // Stream setup
  function automatic void stream_clear();
    stim_len = 0;
    exp_len = 0;
    stream_rows = 0;
    feed_idx = 0;
    data_beats = 0;
    rows_taken = 0;
    label_idx = 0;
    blocks_taken = 0;
    skip_ok = 1'b0;
    vector_resets_unseen = 0;
    bank_check = 1'b1;
    structure_mode = 1'b0;
    feed_stop_beats = -1;
    in_valid = 1'b0;
    offered_stream = 1'b0;
    expect_take = 1'b0;
    for (int r = 0; r < MAX_ROWS; r++)
      row_lat_check[r] = 1'b0;
  endfunction

  task automatic append_case(input string name, input int rows);
    int lines;
    int labels;
    int beats;
    int case_rows;
    load_case(name, lines, labels);
    beats = 0;
    for (int i = 0; i < lines; i++)
      if (!case_stim[i][72])
        beats++;
    case_rows = beats / ROW_BEATS;
    if (labels != case_rows * COLUMNS)
      fail($sformatf("case %s has %0d labels for %0d rows", name, labels, case_rows));
    if (rows <= 0 || rows > case_rows)
      rows = case_rows;
    if (stream_rows + rows > MAX_ROWS)
      fail("stream longer than the bench's row table");

    // Copy beats up to the last data beat of the last row
    beats = 0;
    for (int i = 0; i < lines && beats < rows * ROW_BEATS; i++) begin
      stim_buf[stim_len] = case_stim[i][72:0];
      stim_len++;
      if (!case_stim[i][72])
        beats++;
    end
    for (int i = 0; i < rows * COLUMNS; i++) begin
      exp_buf[exp_len] = case_exp[i][31:0];
      exp_len++;
    end
    stream_rows += rows;
    note($sformatf("case %s, %0d rows queued (stream of %0d rows)", name, rows, stream_rows));
  endtask

  // Line index just past the last data beat of a stream row
  function automatic int row_end_line(int row);
    int beats = 0;
    for (int i = 0; i < stim_len; i++) begin
      if (!stim_buf[i][72])
        beats++;
      if (beats == (row + 1) * ROW_BEATS)
        return i + 1;
    end
    return stim_len;
  endfunction

  // Input driver: the edge's transfer is sampled first, the next beat is driven after the edge
  function automatic void beat_taken(logic [72:0] beat);
    int row;
    if (beat[72])
      return;
    if (data_beats % 2 == 0) begin
      if (blocks_taken == 0)
        first_block_cycle = cycle;
      last_block_cycle = cycle;
      blocks_taken++;
    end
    if (data_beats % ROW_BEATS == 0) begin
      row = data_beats / ROW_BEATS;
      if (bank_check && !structure_mode && row >= 2 && label_idx < (row - 1) * COLUMNS - (FIFO_WORDS + 1))
        fail($sformatf("row %0d started while %0d labels of row %0d were still outside the FIFO and output register",
                       row, (row - 1) * COLUMNS - label_idx, row - 2));
    end
    data_beats++;
    if (data_beats % ROW_BEATS == 0) begin
      row = data_beats / ROW_BEATS - 1;
      row_end_time[row] = $realtime;
      rows_taken = row + 1;
      row_lat_check[row] = lat_check && label_idx == row * COLUMNS && !skip_ok && !held_pending &&
                           ready_percent == 100 && !ready_force_low;
      note($sformatf("row %0d taken, %0d labels checked", row, label_idx));
    end
  endfunction

  function automatic void drive_beat();
    bit offer;
    if (scramble) begin
      in_valid = ($urandom % 100) < 80;
      in_cfg = ($urandom % 100) < 8;
      in_data = 72'({$urandom, $urandom, $urandom});
      if (in_cfg)
        in_data[7:0] = 8'($urandom % 32);
      offered_stream = 1'b0;
      return;
    end
    offer = 1'b0;
    if (feed_idx < stim_len && (feed_stop_beats < 0 || data_beats < feed_stop_beats)) begin
      if (in_valid && offered_stream)
        offer = ($urandom % 100) >= withdraw_percent;
      else
        offer = ($urandom % 100) < valid_percent;
    end
    if (offer && offer_after_ready) begin
      if (rst_n && in_ready) begin
        offer_after_ready = 1'b0;
        expect_take = 1'b1;
      end else begin
        offer = 1'b0;
      end
    end
    if (offer) begin
      in_valid = 1'b1;
      {in_cfg, in_data} = stim_buf[feed_idx];
      offered_stream = 1'b1;
    end else begin
      in_valid = 1'b0;
      in_cfg = 1'($urandom);
      in_data = 72'({$urandom, $urandom, $urandom});
      offered_stream = 1'b0;
    end
  endfunction

  always @(posedge clk) begin : driver
    cycle++;
    if (armed) begin
      if (!rst_n && in_ready)
        fail("in_ready high during the core reset");
      if (!scan_mode && rst_n && core_edges_since_release < 2 && in_ready)
        fail($sformatf("in_ready high at edge %0d after the core reset release", core_edges_since_release + 1));
      if (scan_mode && rst_n && core_edges_since_release == 1 && !in_ready)
        fail("in_ready low at the second edge after the core reset release in test mode");
      if ($isunknown(in_ready))
        fail("in_ready unknown after reset");
      if (expect_take && in_valid && !in_ready)
        fail("beat offered in the first cycle after in_ready rose was not taken");
    end
    expect_take = 1'b0;
    if (rst_n && core_edges_since_release < 1000)
      core_edges_since_release++;

    // Record the transfer
    if (in_valid && in_ready && armed && offered_stream) begin
      if (feed_idx >= stim_len || {in_cfg, in_data} !== stim_buf[feed_idx])
        fail("driver out of step with its stream");
      beat_taken(stim_buf[feed_idx]);
      feed_idx++;
      progress_time = $realtime;
    end

    // Drive the next beat
    #(DRIVE_NS);
    drive_beat();
  end

  // Label checks
  function automatic void check_structure(logic [31:0] label);
    int column = int'(label[29:22]);
    if (structure_start && column != COLUMNS - 1)
      fail($sformatf("first label after a reset is %s, not column 239", label_text(label)));
    structure_start = 1'b0;
    if (label[31:30] == 2'd3)
      fail($sformatf("label %s has fetch mode 3", label_text(label)));
    if (column != structure_column)
      fail($sformatf("label %s out of order, column %0d expected", label_text(label), structure_column));
    if (structure_column == 0) begin
      structure_column = COLUMNS - 1;
      structure_rows++;
    end else begin
      structure_column--;
    end
  endfunction

  function automatic void check_latency(int row);
    int edges;
    longint edge_index;
    real bound;
    real latency;
    bound = row_end_time[row] + LATENCY_CYCLES * period_ns;
    edges = 0;
    edge_index = offer_edge;
    while (edges < 200 && edge_index > 0 && vedge_time[edge_index[7:0]] > bound) begin
      edges++;
      edge_index--;
    end
    latency = vedge_time[offer_edge[7:0]] - row_end_time[row];
    if (edges > CROSSING_EDGES)
      fail($sformatf("first label of row %0d offered %0.3f ns after its last beat, %0d vector-clock edges after core edge %0d",
                     row, latency, edges, LATENCY_CYCLES));
    lat_rows++;
    if (edges > lat_worst_edges)
      lat_worst_edges = edges;
    if (latency > lat_worst_ns)
      lat_worst_ns = latency;
  endfunction

  function automatic void check_stream_label(logic [31:0] label);
    int row;
    int found;
    int first;
    int column;
    logic [31:0] expected;

    // After a vector reset, whole rows may be missing
    if (skip_ok) begin
      if (!(label_idx < exp_len && label_idx % COLUMNS == 0 && label == exp_buf[label_idx])) begin
        row = label_idx / COLUMNS;
        first = (label_idx % COLUMNS == 0) ? row : row + 1;
        found = -1;
        for (int r = row + 1; r < rows_taken && found < 0; r++)
          if (exp_buf[r * COLUMNS] == label)
            found = r;
        if (found < 0)
          fail($sformatf("label %s after the vector reset is not column 239 of an expected row", label_text(label)));
        for (int r = first; r < found; r++)
          if (row_end_time[r] > vrst_release_time + 4 * period_ns)
            fail($sformatf("row %0d, which ended after the vector reset, was dropped", r));
        if (found - first > DROPS_PER_RESET * vector_resets_unseen)
          fail($sformatf("%0d whole rows dropped by %0d vector resets", found - first, vector_resets_unseen));
        if (found - first > 0)
          note($sformatf("rows %0d to %0d dropped by the vector reset", first, found - 1));
        if (label_idx % COLUMNS != 0)
          note($sformatf("row %0d abandoned after %0d labels", row, label_idx % COLUMNS));
        rows_dropped += found - first;
        label_idx = found * COLUMNS;
      end
      skip_ok = 1'b0;
    end
    vector_resets_unseen = 0;

    if (label_idx >= exp_len)
      fail($sformatf("extra label %s", label_text(label)));
    row = label_idx / COLUMNS;
    column = COLUMNS - 1 - label_idx % COLUMNS;
    if (row >= rows_taken)
      fail($sformatf("label %s of row %0d sent before the row's last beat was taken", label_text(label), row));
    expected = exp_buf[label_idx];
    if (label !== expected)
      fail($sformatf("row %0d column %0d: label %s, expected %s", row, column, label_text(label), label_text(expected)));
    if (column == COLUMNS - 1 && row_lat_check[row])
      check_latency(row);
    label_idx++;
  endfunction

  // The next label of the interrupted stream, if the label is that
  function automatic bit old_label(logic [31:0] label);
    int found;
    if (old_structure) begin
      if (int'(label[29:22]) != old_structure_column || label[31:30] == 2'd3)
        return 1'b0;
      old_structure_column = old_structure_column == 0 ? COLUMNS - 1 : old_structure_column - 1;
      return 1'b1;
    end
    if (old_skip) begin
      found = -1;
      for (int r = old_idx / COLUMNS + (old_idx % COLUMNS != 0 ? 1 : 0); r < old_rows && found < 0; r++)
        if (old_buf[r * COLUMNS] == label)
          found = r * COLUMNS;
      if (found < 0)
        return 1'b0;
      old_idx = found + 1;
      old_skip = 1'b0;
      return 1'b1;
    end
    if (old_idx < old_len && old_idx / COLUMNS < old_rows && old_buf[old_idx] == label) begin
      old_idx++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void label_taken(logic [31:0] label);
    progress_time = $realtime;
    last_label_time = $realtime;
    if (held_pending) begin
      if (label !== held_data)
        fail($sformatf("label %s taken after the core reset, the held label was %s", label_text(label),
                       label_text(held_data)));
      held_pending = 1'b0;
    end else if (old_open && offer_edge <= old_last_edge && old_label(label)) begin
      note($sformatf("label %s of the interrupted stream taken, loaded at vector-clock edge %0d after the core reset",
                     label_text(label), offer_edge - (old_last_edge - OLD_LABEL_EDGES)));
    end else if (structure_mode) begin
      check_structure(label);
    end else begin
      check_stream_label(label);
    end
  endfunction

  // Output sink: the edge's transfer is sampled first, lbl_ready is driven after the edge
  always @(posedge vclk) begin : sink
    vcycle++;
    vedge_time[vcycle[7:0]] = $realtime;
    if (armed) begin
      if (!vrst_n && lbl_valid)
        fail("lbl_valid high during the vector reset");
      if (!scan_mode && vrst_n && vector_edges_since_release < 2 && lbl_valid)
        fail($sformatf("lbl_valid high at edge %0d after the vector reset release", vector_edges_since_release + 1));
      if (label_cleared && !lbl_valid && lbl_data !== 32'd0)
        fail($sformatf("lbl_data %08h before the first label after the vector reset", lbl_data));
      if ($isunknown(lbl_valid) || (lbl_valid && $isunknown(lbl_data)))
        fail("label output unknown after reset");
      if (hold_active && !(lbl_valid && lbl_data == hold_data))
        fail($sformatf("offered label %s withdrawn or changed before it was taken", label_text(hold_data)));
    end
    if (vrst_n && vector_edges_since_release < 1000)
      vector_edges_since_release++;
    if (lbl_valid)
      label_cleared = 1'b0;

    // Record the transfer
    if (lbl_valid && !hold_active)
      offer_edge = vcycle - 1;
    if (armed && lbl_valid && lbl_ready)
      label_taken(lbl_data);
    hold_active = armed && lbl_valid && !lbl_ready;
    hold_data = lbl_data;

    // Drive lbl_ready
    #(DRIVE_NS);
    if (ready_force_low)
      lbl_ready = 1'b0;
    else
      lbl_ready = ($urandom % 100) < ready_percent;
  end

  // Offered label must not move between edges
  always @(lbl_valid or lbl_data) begin
    if (hold_active && vrst_n)
      fail($sformatf("offered label %s changed between clock edges", label_text(hold_data)));
  end

  // Watchdog
  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime - progress_time > WATCHDOG_NS)
        fail($sformatf("no beat or label moved for %0.0f us", WATCHDOG_NS / 1000.0));
      if ($realtime > TIME_LIMIT_NS)
        fail("run exceeded its time limit");
    end
  end

  // Resets
  task automatic reset_assert(input bit core, input bit vector);
    if (core)
      rst_n = 1'b0;
    if (vector)
      vrst_n = 1'b0;
    #(0.001);

    // From an unknown start state the first reset may act only at a clock edge, so it is judged from its release
    if (core && vector && !armed)
      arming = 1'b1;
    if (armed && core && in_ready)
      fail("in_ready still high after the core reset was asserted");
    if (armed && vector && lbl_valid)
      fail("lbl_valid still high after the vector reset was asserted");
    if (armed && vector && lbl_data !== 32'd0)
      fail($sformatf("lbl_data %08h after the vector reset was asserted", lbl_data));

    // A label already offered survives a core reset alone
    if (vector) begin
      label_cleared = 1'b1;
      held_pending = 1'b0;
      hold_active = 1'b0;
      skip_ok = 1'b1;
      vector_resets_unseen++;
      bank_check = 1'b0;
      structure_start = 1'b1;
      structure_column = COLUMNS - 1;
      old_open = 1'b0;
    end else if (armed && core && lbl_valid && !held_pending) begin
      label_taken(lbl_data);
      held_pending = 1'b1;
      held_data = lbl_data;
      note($sformatf("label %s held across the core reset", label_text(lbl_data)));
    end

    // A core reset alone keeps the interrupted stream's next labels for the first edges after the fall
    if (armed && core && !vector) begin
      if (!(old_open && vcycle < old_last_edge)) begin
        for (int i = 0; i < exp_len; i++)
          old_buf[i] = exp_buf[i];
        old_len = exp_len;
        old_idx = label_idx;
        old_rows = rows_taken;
        old_skip = skip_ok;
        old_structure = structure_mode;
        old_structure_column = structure_column;
      end
      old_open = 1'b1;
      old_last_edge = vcycle + OLD_LABEL_EDGES;
    end
    if (core) begin
      scramble = 1'b0;
      stream_clear();
      progress_time = $realtime;
    end
  endtask

  task automatic reset_release(input bit core, input bit vector);
    if (arming) begin
      armed = 1'b1;
      arming = 1'b0;
    end
    if (core) begin
      rst_n = 1'b1;
      core_edges_since_release = 0;
    end
    if (vector) begin
      vrst_n = 1'b1;
      vector_edges_since_release = 0;
      vrst_release_time = $realtime;
    end
  endtask

  // Pulse a reset of minimum length; a core reset restarts the stream with the named case
  task automatic reset_pulse(input bit core, input bit vector, input real at_ns, input string next_case, input int rows);
    real start;
    start = clear_time(at_ns > $realtime ? at_ns : $realtime, RESET_NS);
    if (start > $realtime)
      #(start - $realtime);
    reset_assert(core, vector);
    if (core && next_case != "") begin
      append_case(next_case, rows);
      offer_after_ready = restart_after_ready;
      restart_after_ready = 1'b0;
    end
    #(start + RESET_NS - $realtime);
    reset_release(core, vector);
    note($sformatf("%s reset released", core && vector ? "both" : core ? "core" : "vector"));
  endtask

  // Waits
  task automatic wait_rows_taken(input int rows);
    wait (rows_taken >= rows || failed);
  endtask

  task automatic wait_labels(input int labels);
    wait (label_idx >= labels || failed);
  endtask

  task automatic wait_drained();
    wait ((label_idx >= exp_len && !held_pending) || failed);
  endtask

  task automatic wait_quiet(input real quiet_ns);
    while ($realtime - progress_time < quiet_ns && !failed)
      #(100.0);
  endtask

  // Final count and quiet output
  task automatic finish_run();
    ready_force_low = 1'b0;
    ready_percent = 100;
    wait_drained();
    #(1500.0);
    if (label_idx != exp_len)
      fail($sformatf("%0d of %0d labels received", label_idx, exp_len));
    if (held_pending)
      fail("label held across the core reset never taken");
    if (lat_rows > 0 && !failed) begin
      $display("FIGURE first_label_latency_ns %0.3f", lat_worst_ns);
      $display("FIGURE first_label_vclk_edges %0d", lat_worst_edges);
      note($sformatf("first-label latency checked on %0d rows, worst %0.3f ns, %0d vector-clock edges after core edge %0d",
                     lat_rows, lat_worst_ns, lat_worst_edges, LATENCY_CYCLES));
    end
    if (!failed) begin
      note("done");
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Assert the resets just after time 0 so that every simulator sees a falling edge
  task automatic power_up();
    real start;
    start = clear_time(2.0, 0.0);
    #(start);
    reset_assert(1'b1, 1'b1);
    #(clear_time(start + 100.0 + ($urandom % 50), 0.0) - $realtime);
    reset_release(1'b1, 1'b1);
  endtask

  // Runs
  task automatic test_workload();
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    int figure_x100;
    power_up();
    lat_check = 1'b1;
    append_case("workload", 0);
    if (stream_rows < 8)
      fail("the workload case has fewer than 8 rows");
    wait_rows_taken(1);
    busy_start = $realtime;
    wait_rows_taken(stream_rows);
    busy_end = $realtime;
    wait_drained();

    // Idle with clocks running and nothing in flight
    idle_start = last_label_time + 200.0;
    idle_end = idle_start + 2500.0;
    #(idle_end - $realtime);
    if (!in_ready)
      fail("in_ready low while idle");

    // Throughput
    figure_x100 = int'((100 * (last_block_cycle - first_block_cycle) + longint'(blocks_taken - 2)) / longint'(blocks_taken - 1));
    $display("FIGURE cycles_per_100_blocks %0d", figure_x100);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    note($sformatf("%0d blocks in %0d cycles", blocks_taken, last_block_cycle - first_block_cycle));
    if (figure_x100 > 200)
      fail($sformatf("throughput %0d cycles per 100 blocks, limit 200", figure_x100));
    finish_run();
  endtask

  task automatic test_single(input string name, input string next_name = "", input string last_name = "");
    power_up();
    lat_check = 1'b1;
    append_case(name, 0);
    if (next_name != "")
      append_case(next_name, 0);
    if (last_name != "")
      append_case(last_name, 0);
    wait_drained();
    finish_run();
  endtask

  task automatic test_stalls();
    power_up();
    random_rates = 1'b1;
    fork
      while (random_rates) begin
        @(posedge clk);
        if (data_beats % 96 == 0) begin
          case ($urandom % 4)
            0: valid_percent = 25;
            1: valid_percent = 60;
            2: valid_percent = 90;
            default: valid_percent = 100;
          endcase
          withdraw_percent = ($urandom % 2) * 15;
        end
      end
      while (random_rates) begin
        #(300.0 + ($urandom % 1200));
        if (random_rates) begin
          case ($urandom % 5)
            0: ready_percent = 0;
            1: ready_percent = 20;
            2: ready_percent = 50;
            3: ready_percent = 85;
            default: ready_percent = 100;
          endcase
        end
      end
    join_none
    append_case("workload", 0);
    append_case("config", 0);
    wait_rows_taken(stream_rows);
    random_rates = 1'b0;
    valid_percent = 100;
    withdraw_percent = 0;
    finish_run();
  endtask

  // Hold lbl_ready low once a row has the given number of labels left, then check where the input stopped
  task automatic output_stall(input int row, input int remaining, input real length_ns);
    int stop_row;
    int stop_line;
    wait_labels(row * COLUMNS + COLUMNS - remaining);
    ready_force_low = 1'b1;
    note($sformatf("output stalled with %0d labels of row %0d left", remaining, row));
    #(length_ns);
    stop_row = remaining > FIFO_WORDS + 1 ? row + 2 : row + 3;
    if (stop_row >= stream_rows) begin
      if (feed_idx != stim_len)
        fail($sformatf("input stopped at line %0d of %0d", feed_idx, stim_len));
    end else begin
      stop_line = row_end_line(stop_row - 1);
      if (data_beats != stop_row * ROW_BEATS)
        fail($sformatf("input stopped at data beat %0d, expected the first beat of row %0d", data_beats, stop_row));
      if (feed_idx != stop_line)
        fail($sformatf("input stopped at line %0d, expected line %0d", feed_idx, stop_line));
      if (!in_valid)
        fail("bench did not hold in_valid high");
    end
    note($sformatf("input stopped before row %0d as expected", stop_row));
    ready_force_low = 1'b0;
  endtask

  task automatic test_backpressure();
    power_up();
    append_case("workload", 0);
    append_case("extreme", 0);
    if (stream_rows < 9)
      fail("backpressure needs at least 9 rows");
    output_stall(0, FIFO_WORDS, 13000.0);
    output_stall(3, FIFO_WORDS + 1, 13000.0);
    output_stall(6, FIFO_WORDS + 2, 13000.0);
    finish_run();
  endtask

  task automatic test_latency();
    int row;
    power_up();
    lat_check = 1'b1;
    append_case("workload", 0);
    feed_stop_beats = ROW_BEATS;
    row = 0;
    for (int remaining = FIFO_WORDS + 1; remaining >= FIFO_WORDS - 1 && row + 2 < stream_rows; remaining--) begin
      // Fill the output behind the row while the input idles
      wait_labels(row * COLUMNS + COLUMNS - remaining);
      ready_force_low = 1'b1;
      note($sformatf("output stalled with %0d labels of row %0d left, input idle", remaining, row));
      #(2000.0);
      ready_force_low = 1'b0;
      wait_labels((row + 1) * COLUMNS);
      #(1000.0);

      // Two rows after the idle gap
      feed_stop_beats = (row + 3) * ROW_BEATS;
      row += 2;
    end
    feed_stop_beats = -1;
    finish_run();
  endtask

  task automatic test_core_reset();
    real at;
    power_up();

    // Configuration written, then reset in mid-row: registers must return to reset values
    append_case("config", 0);
    wait_rows_taken(1);
    #(1000.0 + ($urandom % 1500));
    reset_pulse(1'b1, 1'b0, $realtime, "workload", 3);

    // Reset while a label is offered and not taken
    wait_labels(COLUMNS + 50);
    ready_force_low = 1'b1;
    #(300.0);
    restart_after_ready = 1'b1;
    reset_pulse(1'b1, 1'b0, $realtime, "extreme", 2);
    #(1000.0);
    if (held_pending && !(lbl_valid && lbl_data == held_data))
      fail("held label lost after the core reset");
    ready_force_low = 1'b0;

    // Reset while the first label of a row crosses
    wait_rows_taken(1);
    at = row_end_time[0] + 9 * period_ns + ($urandom % 1000) / 1000.0 * period_ns;
    reset_pulse(1'b1, 1'b0, at, "workload", 0);

    // Reset between the two beats of a block, with the output stalled at random
    ready_percent = 60;
    wait_rows_taken(1);
    wait (data_beats == ROW_BEATS + 101 || failed);
    reset_pulse(1'b1, 1'b0, $realtime + 2.0, "workload", 0);
    ready_percent = 100;
    wait_rows_taken(stream_rows);
    finish_run();
  endtask

  // Vector reset ending a given number of core cycles after a row's last beat
  task automatic vector_reset_at_row_end(input int row, input int cycles_after);
    int last_line;
    real predicted;
    real at;
    last_line = row_end_line(row);
    wait (feed_idx >= last_line - 10 || failed);
    predicted = $realtime + 10 * period_ns;
    at = predicted + cycles_after * period_ns + (0.2 + ($urandom % 600) / 1000.0) * period_ns - RESET_NS;
    reset_pulse(1'b0, 1'b1, at, "", 0);
    wait_rows_taken(row + 1);
    if (row_end_time[row] - predicted > 0.01 || predicted - row_end_time[row] > 0.01)
      fail($sformatf("row %0d ended at %0.3f ns, not at %0.3f ns as planned", row, row_end_time[row], predicted));
    note($sformatf("vector reset ended %0d cycles after the last beat of row %0d", cycles_after, row));
  endtask

  task automatic test_vector_reset();
    int offset;
    int round;
    power_up();
    offset = 0;
    round = 0;
    while (offset <= 12 && !failed) begin
      if (round > 0) begin
        wait_drained();
        reset_pulse(1'b1, 1'b1, $realtime + 100.0, round % 2 == 1 ? "rows12" : "config", 0);
      end else begin
        append_case("config", 0);
      end
      // Leave every other row alone, so that it must arrive complete
      for (int row = 0; row + 1 < stream_rows && offset <= 12; row += 2) begin
        vector_reset_at_row_end(row, offset);

        // Reset again in the middle of the row's labels
        if (offset % 4 == 2)
          reset_pulse(1'b0, 1'b1, row_end_time[row] + 1600.0 + ($urandom % 1000), "", 0);
        offset++;
      end
      round++;
    end
    wait_rows_taken(stream_rows);
    note($sformatf("%0d rows dropped in all", rows_dropped));
    finish_run();
  endtask

  // Random legal traffic of unknown content
  task automatic scramble_for(input real length_ns);
    ready_percent = 70;
    structure_mode = armed;
    structure_start = 1'b0;
    structure_column = COLUMNS - 1;
    scramble = 1'b1;
    #(length_ns);
  endtask

  task automatic test_resets();
    string cases [3];
    int next;
    real at;
    cases[0] = "workload";
    cases[1] = "extreme";
    cases[2] = "config";

    // Both resets, late, after random traffic from power-up
    scramble_for(1500.0 + ($urandom % 1000));
    reset_pulse(1'b1, 1'b1, $realtime, "workload", 2);
    ready_percent = 100;
    wait_drained();

    // Core reset alone from random traffic
    stream_clear();
    scramble_for(3000.0 + ($urandom % 3000));
    reset_pulse(1'b1, 1'b0, $realtime, "workload", 2);
    ready_percent = 100;
    wait_drained();

    // Vector reset alone from random traffic, rows keep their shape
    stream_clear();
    scramble_for(4000.0 + ($urandom % 3000));
    reset_pulse(1'b0, 1'b1, $realtime, "", 0);
    #(16000.0);
    scramble = 1'b0;
    ready_percent = 100;
    wait_quiet(5000.0);
    if (!structure_start && structure_column != COLUMNS - 1)
      fail("row cut short after the vector reset");
    note($sformatf("%0d complete rows after the vector reset", structure_rows));

    // Sweep each kind of reset over the crossing of a row's first label
    next = 0;
    for (int kind = 0; kind < 3 && !failed; kind++) begin
      if (kind == 1)
        reset_pulse(1'b1, 1'b1, $realtime + 50.0, "rows12", 0);
      else
        reset_pulse(1'b1, 1'b1, $realtime + 50.0, cases[next % 3], 1);
      next++;
      for (int step = 0; step < 16 && !failed; step++) begin
        if (kind == 1) begin
          // Leave every other row alone, so that it must arrive complete
          if (rows_taken + 2 >= stream_rows) begin
            wait_drained();
            reset_pulse(1'b1, 1'b1, $realtime + 50.0, "rows12", 0);
          end else begin
            wait_rows_taken(rows_taken + 1);
          end
          wait_rows_taken(rows_taken + 1);
        end else begin
          wait_rows_taken(1);
        end
        at = row_end_time[rows_taken - 1] + (8.0 + 0.5 * step + ($urandom % 500) / 1000.0) * period_ns;
        if (kind == 1) begin
          reset_pulse(1'b0, 1'b1, at, "", 0);
        end else begin
          reset_pulse(1'b1, kind == 2, at, cases[next % 3], 1);
          next++;
        end
      end
      note($sformatf("%s reset swept over the crossing", kind == 0 ? "core" : kind == 1 ? "vector" : "both"));
    end
    wait_rows_taken(stream_rows);
    finish_run();
  endtask

  // Test mode with the chains idle: resets bypass their synchronizers, traffic is unchanged
  task automatic test_scan_mode();
    scan_mode = 1'b1;
    power_up();
    repeat (2) @(posedge clk);
    #(DRIVE_NS);
    note("in_ready high one edge after the release");
    append_case("rows3", 0);

    // Vector reset while the first row's labels leave
    wait_labels(100);
    reset_pulse(1'b0, 1'b1, $realtime + 20.0, "", 0);

    // Core reset in mid-row, then an access in the first cycle after in_ready rises
    wait_rows_taken(2);
    #(2000.0);
    restart_after_ready = 1'b1;
    reset_pulse(1'b1, 1'b0, $realtime, "rows3", 0);
    wait_rows_taken(stream_rows);
    finish_run();
  endtask

  // Main
  initial begin : main
    int period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    void'($urandom(seed));
    for (int i = 0; i < 256; i++)
      vedge_time[i] = 0.0;
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_end_time[r] = 0.0;
    end
    period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    vclk_phase_ns = (1 + $urandom % 14992) / 1000.0;
    $display("[%s] %s: seed %0d, clk %0.3f ns, vclk %0.3f ns from %0.3f ns", now_us(), test_name, seed, period_ns,
             VCLK_PERIOD_NS, vclk_phase_ns);
    fork
      run_core_clock();
      run_vector_clock();
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "config": test_single("config");
      "backpressure": test_backpressure();
      "extreme": test_single("extreme", "random", "carries");
      "core_reset": test_core_reset();
      "vector_reset": test_vector_reset();
      "resets": test_resets();
      "latency": test_latency();
      "scan_mode": test_scan_mode();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
