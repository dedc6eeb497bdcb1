// Traceback and label generation

module occ_traceback (
  input  logic        clk,
  input  logic        clk_fwd,
  input  logic        clk_trace,
  input  logic        rst_n,

  // Row end values from the forward pass
  input  logic        blk_valid,
  input  logic        blk_last,
  input  logic        blk_bank,
  input  logic [47:0] blk_vec,
  input  logic        d_valid,
  input  logic        d_last,
  input  logic [80:0] d_cost,
  input  logic        bp_valid,
  input  logic        bp_last,
  input  logic [35:0] bp,
  input  logic        fin_valid,
  input  logic [3:0]  fin_state,
  output logic        end_bank,

  // SRAM read port, shared by all memories
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [80:0] rd_dcost,
  input  logic [35:0] rd_bp,
  input  logic [47:0] rd_vec,

  // Label FIFO write side
  input  logic [4:0]  fifo_level,
  output logic        fifo_write,
  output logic [31:0] fifo_data,

  // Status
  output logic [1:0]  trace_hold,
  output logic        trace_idle,
  output logic        trace_gate_en
);

  import occ_pkg::COLUMNS;

  // Start registers, one per bank
  logic [80:0] start_dcost [2];
  logic [35:0] start_bp [2];
  logic [47:0] start_vec [2];
  logic [3:0]  start_state [2];

  logic [1:0]  pending;
  logic        run;
  logic        run_bank;
  logic [7:0]  column;
  logic        read_issued;
  logic        capture_valid;
  logic        label_valid;
  logic [3:0]  trace_state;
  logic [31:0] label_data;

  logic        busy;
  logic [5:0]  committed;
  logic        room;
  logic        start;
  logic        start_bank;
  logic        start_direct;
  logic        issue;

  logic [3:0]  source_state;
  logic [80:0] source_dcost;
  logic [35:0] source_bp;
  logic [47:0] source_vec;
  logic [7:0]  source_column;
  logic [1:0]  candidate;
  logic [1:0]  class_index;
  logic [8:0]  chosen_cost;
  logic [8:0]  other_cost [9];
  logic [8:0]  pair_min [4];
  logic [8:0]  quad_min [2];
  logic [8:0]  other_min;
  logic [9:0]  margin;
  logic [5:0]  confidence;
  logic [15:0] vector;

  // Load the start registers at the row end
  always_ff @(posedge clk_fwd) begin
    if (blk_valid && blk_last) begin
      end_bank <= blk_bank;
      start_vec[blk_bank] <= blk_vec;
    end
    if (d_valid && d_last) begin
      start_dcost[end_bank] <= d_cost;
    end
    if (bp_valid && bp_last) begin
      start_bp[end_bank] <= bp;
    end
    if (fin_valid) begin
      start_state[end_bank] <= fin_state;
    end
  end

  // FIFO room
  // Every label that a read or a start commits is counted against the FIFO
  // before it is produced, so the pipeline never has to stop with data in it.
  assign busy = run || read_issued || capture_valid || label_valid;
  assign committed = 6'(fifo_level) + 6'(label_valid) + 6'(capture_valid) + 6'(read_issued);
  assign room = committed < 6'd16;

  // Pick the next row in order
  // Rows alternate banks and end in order, so when both banks wait the older
  // one is the bank that did not end last.
  assign start_bank = pending[!end_bank] ? !end_bank : end_bank;
  assign start = !busy && room && (pending != 2'b00 || fin_valid);
  assign start_direct = !pending[start_bank];
  assign issue = run && room;

  // Row state
  // The write-side reset of the FIFO also clears this state, so a vector
  // reset abandons the running row and drops every row that ends meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      run <= 1'b0;
      run_bank <= 1'b0;
      column <= 8'd0;
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
      label_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (start && start_bank == bank[0]) begin
          pending[bank] <= 1'b0;
        end else if (fin_valid && end_bank == bank[0]) begin
          pending[bank] <= 1'b1;
        end
      end

      if (start) begin
        run <= 1'b1;
        run_bank <= start_bank;
        column <= 8'(COLUMNS - 2);
      end else if (issue) begin
        column <= column - 8'd1;
        if (column == 8'd0) begin
          run <= 1'b0;
        end
      end

      read_issued <= issue;
      capture_valid <= read_issued;
      label_valid <= start || capture_valid;
    end
  end

  assign rd_en = issue;
  assign rd_addr = {run_bank, column};

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    assign trace_hold[bank] = pending[bank] || (busy && run_bank == bank[0]);
  end

  assign trace_idle = !busy && pending == 2'b00;
  assign trace_gate_en = start || capture_valid;

  // Column source
  // Column 239 comes from the start register, because its SRAM words are
  // still being written when the traceback can start.
  always_comb begin
    if (start) begin
      source_state = start_direct ? fin_state : start_state[start_bank];
      source_dcost = start_dcost[start_bank];
      source_bp = start_bp[start_bank];
      source_vec = start_vec[start_bank];
      source_column = 8'(COLUMNS - 1);
    end else begin
      source_state = trace_state;
      source_dcost = rd_dcost;
      source_bp = rd_bp;
      source_vec = rd_vec;
      source_column = label_data[29:22] - 8'd1;
    end
  end

  // Candidate and class of the state
  always_comb begin
    case (source_state)
      4'd0, 4'd1, 4'd2: candidate = 2'd0;
      4'd3, 4'd4, 4'd5: candidate = 2'd1;
      default: candidate = 2'd2;
    endcase
    case (source_state)
      4'd0, 4'd3, 4'd6: class_index = 2'd0;
      4'd1, 4'd4, 4'd7: class_index = 2'd1;
      default: class_index = 2'd2;
    endcase
  end

  // Confidence
  // Masking the chosen state with the largest cost leaves the minimum over
  // the other states unchanged, since no cost exceeds 511.
  always_comb begin
    chosen_cost = source_dcost[9*source_state +: 9];
    for (int state = 0; state < 9; state++) begin
      other_cost[state] = source_state == 4'(state) ? 9'd511 : source_dcost[9*state +: 9];
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_min[pair] = other_cost[2*pair+1] < other_cost[2*pair] ? other_cost[2*pair+1] : other_cost[2*pair];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_min[quad] = pair_min[2*quad+1] < pair_min[2*quad] ? pair_min[2*quad+1] : pair_min[2*quad];
    end
    other_min = quad_min[1] < quad_min[0] ? quad_min[1] : quad_min[0];
    other_min = other_cost[8] < other_min ? other_cost[8] : other_min;
    margin = {1'b0, other_min} - {1'b0, chosen_cost};
    if (margin[9] || margin == 10'd0) begin
      confidence = 6'd0;
    end else if (margin > 10'd63) begin
      confidence = 6'd63;
    end else begin
      confidence = margin[5:0];
    end
    vector = source_vec[16*candidate +: 16];
  end

  // Label register and state step
  always_ff @(posedge clk_trace) begin
    if (start || capture_valid) begin
      label_data <= {class_index, source_column, confidence, vector};
      trace_state <= source_bp[4*source_state +: 4];
    end
  end

  assign fifo_write = label_valid;
  assign fifo_data = label_data;

endmodule
