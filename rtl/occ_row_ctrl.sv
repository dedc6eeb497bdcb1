// Row control, banks and SRAM writes

module occ_row_ctrl (
  input  logic        clk,
  input  logic        clk_fwd,
  input  logic        rst_n,

  // Input handshake
  input  logic        in_valid,
  input  logic        in_cfg,
  output logic        in_ready,
  output logic        take,
  output logic        take_last,
  output logic        take_phase,
  output logic [7:0]  take_column,
  output logic        take_bank,

  // Bank release
  input  logic        fin_valid,
  input  logic        fin_bank,
  input  logic [1:0]  trace_hold,

  // Forward results
  input  logic        blk_valid,
  input  logic [7:0]  blk_col,
  input  logic        blk_bank,
  input  logic [47:0] blk_vec,
  input  logic        d_valid,
  input  logic        d_first,
  input  logic        d_last,
  input  logic [80:0] d_cost,
  input  logic        bp_valid,
  input  logic        bp_first,
  input  logic        bp_last,
  input  logic [35:0] bp,

  // SRAM write ports
  output logic        vec_wr_en,
  output logic [8:0]  vec_wr_addr,
  output logic [47:0] vec_wr_data,
  output logic        dc_wr_en,
  output logic [8:0]  dc_wr_addr,
  output logic [80:0] dc_wr_data,
  output logic        bp_wr_en,
  output logic [8:0]  bp_wr_addr,
  output logic [35:0] bp_wr_data
);

  import occ_pkg::COLUMNS;

  logic       take_data;
  logic       at_boundary;
  logic       at_row_end;
  logic [1:0] forward_hold;
  logic [1:0] bank_held;
  logic       ready_next;
  logic [7:0] dc_column;
  logic       dc_bank;
  logic [7:0] bp_column;
  logic       bp_bank;

  // Beat position
  assign take = in_valid && in_ready;
  assign take_data = take && !in_cfg;
  assign at_boundary = !take_phase && take_column == 8'd0;
  assign at_row_end = take_phase && take_column == 8'(COLUMNS - 1);
  assign take_last = take_data && at_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_phase <= 1'b0;
      take_column <= 8'd0;
      take_bank <= 1'b0;
    end else if (take_data) begin
      take_phase <= !take_phase;
      if (at_row_end) begin
        take_column <= 8'd0;
        take_bank <= !take_bank;
      end else if (take_phase) begin
        take_column <= take_column + 8'd1;
      end
    end
  end

  // Bank occupancy
  // A bank is held by its row from the first beat to the row end, and then by
  // the traceback until the last label is in the FIFO or the row is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_hold <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (take_data && at_boundary && take_bank == bank[0]) begin
          forward_hold[bank] <= 1'b1;
        end else if (fin_valid && fin_bank == bank[0]) begin
          forward_hold[bank] <= 1'b0;
        end
      end
    end
  end

  assign bank_held = forward_hold | trace_hold;

  // Ready register
  // The next state looks at this cycle's beat, so that the first beat of a
  // row whose bank is still held is never taken, even with in_valid held high
  // across the row boundary.
  always_comb begin
    if (take_data) begin
      ready_next = !(at_row_end && bank_held[!take_bank]);
    end else begin
      ready_next = !(at_boundary && bank_held[take_bank]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // Write enables, on the free clock so that they fall when the datapath stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_wr_en <= 1'b0;
      dc_wr_en <= 1'b0;
      bp_wr_en <= 1'b0;
    end else begin
      vec_wr_en <= blk_valid;
      dc_wr_en <= d_valid;
      bp_wr_en <= bp_valid;
    end
  end

  // Vector write register
  always_ff @(posedge clk_fwd) begin
    if (blk_valid) begin
      vec_wr_addr <= {blk_bank, blk_col};
      vec_wr_data <= blk_vec;
    end
  end

  // Data cost and backpointer columns
  always_ff @(posedge clk_fwd or negedge rst_n) begin
    if (!rst_n) begin
      dc_column <= 8'd0;
      dc_bank <= 1'b0;
      bp_column <= 8'd0;
      bp_bank <= 1'b0;
    end else begin
      if (d_valid) begin
        dc_column <= d_first ? 8'd1 : dc_column + 8'd1;
        if (d_last) begin
          dc_bank <= !dc_bank;
        end
      end
      if (bp_valid) begin
        bp_column <= bp_first ? 8'd1 : bp_column + 8'd1;
        if (bp_last) begin
          bp_bank <= !bp_bank;
        end
      end
    end
  end

  // Data cost and backpointer write registers
  always_ff @(posedge clk_fwd) begin
    if (d_valid) begin
      dc_wr_addr <= {dc_bank, d_first ? 8'd0 : dc_column};
      dc_wr_data <= d_cost;
    end
    if (bp_valid) begin
      bp_wr_addr <= {bp_bank, bp_first ? 8'd0 : bp_column};
      bp_wr_data <= bp;
    end
  end

endmodule
