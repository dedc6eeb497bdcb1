// Traceback and label generation

module occ_traceback (
  input  logic        clk,
  input  logic        clk_fwd,
  input  logic        clk_trace,
  input  logic        rst_n,
  input  logic        drop,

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

  // Rank nine costs
  // Every pair is compared at once, and a state ranks behind each state with
  // a smaller cost or an equal cost and a lower index. This keeps the search
  // to one comparator level where a tree of minima would need four.
  function automatic logic [26:0] rank_costs(input logic [80:0] cost);
    logic [8:0] ahead [9];
    logic [8:0] first;
    logic [8:0] second;
    logic [8:0] first_value;
    logic [8:0] second_value;
    for (int state = 0; state < 9; state++) begin
      ahead[state][state] = 1'b0;
      for (int other = 0; other < state; other++) begin
        ahead[state][other] = cost[9*other +: 9] <= cost[9*state +: 9];
        ahead[other][state] = !ahead[state][other];
      end
    end
    first_value = 9'd0;
    second_value = 9'd0;
    for (int state = 0; state < 9; state++) begin
      first[state] = ahead[state] == 9'd0;
      second[state] = ahead[state] != 9'd0 && (ahead[state] & (ahead[state] - 9'd1)) == 9'd0;
      first_value = first_value | (first[state] ? cost[9*state +: 9] : 9'd0);
      second_value = second_value | (second[state] ? cost[9*state +: 9] : 9'd0);
    end
    return {second_value, first_value, first};
  endfunction

  // Candidate and class of a state
  function automatic logic [1:0] candidate_of(input logic [3:0] state);
    case (state)
      4'd0, 4'd1, 4'd2: return 2'd0;
      4'd3, 4'd4, 4'd5: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] class_of(input logic [3:0] state);
    case (state)
      4'd0, 4'd3, 4'd6: return 2'd0;
      4'd1, 4'd4, 4'd7: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // Start registers, one per bank
  logic [35:0] start_bp [2];
  logic [47:0] start_vec [2];
  logic [3:0]  start_state [2];
  logic [8:0]  start_first [2];
  logic [8:0]  start_least [2];
  logic [8:0]  start_second [2];

  logic [1:0]  pending;
  logic        run;
  logic        run_bank;
  logic [7:0]  column;
  logic        read_issued;
  logic        capture_valid;
  logic        rank_valid;
  logic        label_valid;
  logic [3:0]  trace_state;
  logic [31:0] label_data;

  logic [5:0]  level_bound;
  logic        busy;
  logic [5:0]  committed;
  logic        room;
  logic        start;
  logic        start_bank;
  logic        start_direct;
  logic        issue;

  logic [80:0] rank_input;
  logic [26:0] ranked;
  logic [8:0]  ranked_first;
  logic [3:0]  begin_state;
  logic [1:0]  read_candidate;

  logic [8:0]  rank_least;
  logic [8:0]  rank_second;
  logic        rank_is_least;
  logic [1:0]  rank_class;
  logic [15:0] rank_vector;

  logic [8:0]  least_cost;
  logic [8:0]  second_cost;
  logic        chosen_is_least;
  logic [1:0]  class_index;
  logic [15:0] vector;
  logic [7:0]  source_column;
  logic [8:0]  margin;
  logic [5:0]  confidence;

  // Rank column 239 or the column read from the SRAM
  assign rank_input = capture_valid ? rd_dcost : d_cost;
  assign ranked = rank_costs(rank_input);
  assign ranked_first = ranked[8:0];

  // Load the start registers at the row end
  always_ff @(posedge clk_fwd) begin
    if (blk_valid && blk_last) begin
      end_bank <= blk_bank;
      start_vec[blk_bank] <= blk_vec;
    end
    if (d_valid && d_last) begin
      start_first[end_bank] <= ranked_first;
      start_least[end_bank] <= ranked[17:9];
      start_second[end_bank] <= ranked[26:18];
    end
    if (bp_valid && bp_last) begin
      start_bp[end_bank] <= bp;
    end
    if (fin_valid) begin
      start_state[end_bank] <= fin_state;
    end
  end

  // FIFO room
  // The level is registered one cycle late, so the write of that cycle is
  // added back. Every label that a read or a start commits is counted before
  // it is produced, so the pipeline never has to stop with data in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_bound <= 6'd0;
    end else if (drop) begin
      level_bound <= 6'd0;
    end else begin
      level_bound <= 6'(fifo_level) + 6'(label_valid);
    end
  end

  assign busy = run || read_issued || capture_valid || rank_valid || label_valid;
  assign committed = level_bound + 6'(label_valid) + 6'(rank_valid) + 6'(capture_valid) + 6'(read_issued);
  assign room = committed < 6'd16;

  // Pick the next row in order
  // Rows alternate banks and end in order, so when both banks wait the older
  // one is the bank that did not end last.
  assign start_bank = pending[!end_bank] ? !end_bank : end_bank;
  assign start = !busy && room && (pending != 2'b00 || fin_valid);
  assign start_direct = !pending[start_bank];

  // Skip the read whose data would arrive with the last block's costs, which
  // are ranked at the same time. The last block leads its costs by two cycles.
  assign issue = run && room && !(blk_valid && blk_last);

  // Row state
  // The vector reset's drop clears this state at each edge, so a vector
  // reset abandons the running row and drops every row that ends meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      run <= 1'b0;
      run_bank <= 1'b0;
      column <= 8'd0;
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
      rank_valid <= 1'b0;
      label_valid <= 1'b0;
    end else if (drop) begin
      pending <= 2'b00;
      run <= 1'b0;
      run_bank <= 1'b0;
      column <= 8'd0;
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
      rank_valid <= 1'b0;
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
      rank_valid <= capture_valid;
      label_valid <= start || rank_valid;
    end
  end

  assign rd_en = issue;
  assign rd_addr = {run_bank, column};

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    assign trace_hold[bank] = pending[bank] || (busy && run_bank == bank[0]);
  end

  assign trace_idle = !busy && pending == 2'b00;
  assign trace_gate_en = start || capture_valid || rank_valid;

  // State step
  // Column 239 comes from the start register, because its SRAM words are
  // still being written when the traceback can start.
  assign begin_state = start_direct ? fin_state : start_state[start_bank];

  always_ff @(posedge clk_trace) begin
    if (start) begin
      trace_state <= start_bp[start_bank][4*begin_state +: 4];
    end else if (capture_valid) begin
      trace_state <= rd_bp[4*trace_state +: 4];
    end
  end

  // Rank stage
  assign read_candidate = candidate_of(trace_state);

  always_ff @(posedge clk_trace) begin
    if (capture_valid) begin
      rank_least <= ranked[17:9];
      rank_second <= ranked[26:18];
      rank_is_least <= ranked_first[trace_state];
      rank_class <= class_of(trace_state);
      rank_vector <= rd_vec[16*read_candidate +: 16];
    end
  end

  // Label source
  always_comb begin
    if (rank_valid) begin
      least_cost = rank_least;
      second_cost = rank_second;
      chosen_is_least = rank_is_least;
      class_index = rank_class;
      vector = rank_vector;
      source_column = label_data[29:22] - 8'd1;
    end else begin
      least_cost = start_least[start_bank];
      second_cost = start_second[start_bank];
      chosen_is_least = start_first[start_bank][begin_state];
      class_index = class_of(begin_state);
      vector = start_vec[start_bank][16*candidate_of(begin_state) +: 16];
      source_column = 8'(COLUMNS - 1);
    end
  end

  // Confidence
  // A chosen state that does not rank first has a cost at or above the least
  // cost of another state, so its margin is never positive. Only the first
  // state gets a confidence, its lead over the second.
  assign margin = second_cost - least_cost;

  always_comb begin
    if (!chosen_is_least) begin
      confidence = 6'd0;
    end else if (margin > 9'd63) begin
      confidence = 6'd63;
    end else begin
      confidence = margin[5:0];
    end
  end

  // Label register
  always_ff @(posedge clk_trace) begin
    if (start || rank_valid) begin
      label_data <= {class_index, source_column, confidence, vector};
    end
  end

  assign fifo_write = label_valid;
  assign fifo_data = label_data;

  // Last block's costs never meet read data
  assert property (@(posedge clk) !(d_valid && d_last && capture_valid));

endmodule
