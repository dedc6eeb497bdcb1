// Data cost unit

module occ_data_cost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        blk_valid,
  input  logic        blk_first,
  input  logic        blk_last,
  input  logic [71:0] blk_err,
  input  logic [23:0] blk_hits,
  input  logic [7:0]  rs_w_bil,
  input  logic [7:0]  rs_w_prev,
  input  logic [7:0]  rs_w_next,
  input  logic [7:0]  rs_w_def,
  input  logic [23:0] rs_bias,
  output logic        d_valid,
  output logic        d_first,
  output logic        d_last,
  output logic [80:0] d_cost,
  output logic        busy
);

  logic [7:0]  row_w_bil;
  logic [7:0]  row_w_prev;
  logic [7:0]  row_w_next;
  logic [7:0]  row_w_def;
  logic [23:0] row_bias;
  logic [7:0]  w_bil;
  logic [7:0]  w_prev;
  logic [7:0]  w_next;
  logic [7:0]  w_def;
  logic [23:0] bias;

  logic [7:0]  bil_product [3];
  logic [7:0]  prev_product [3];
  logic [7:0]  next_product [3];
  logic [7:0]  covered_product [3];
  logic [7:0]  uncovered_product [3];

  logic        p_valid;
  logic        p_first;
  logic        p_last;
  logic [7:0]  p_bil [3];
  logic [7:0]  p_prev [3];
  logic [7:0]  p_next [3];
  logic [7:0]  p_covered [3];
  logic [7:0]  p_uncovered [3];

  logic [9:0]  covered_sum [3];
  logic [9:0]  uncovered_sum [3];

  // Hold the row's weights
  // The first block takes the row set directly, because the copy is loaded at the same edge.
  always_ff @(posedge clk) begin
    if (blk_valid & blk_first) begin
      row_w_bil <= rs_w_bil;
      row_w_prev <= rs_w_prev;
      row_w_next <= rs_w_next;
      row_w_def <= rs_w_def;
    end
  end

  assign w_bil = blk_first ? rs_w_bil : row_w_bil;
  assign w_prev = blk_first ? rs_w_prev : row_w_prev;
  assign w_next = blk_first ? rs_w_next : row_w_next;
  assign w_def = blk_first ? rs_w_def : row_w_def;

  // Weight errors and coverage deficits
  for (genvar c = 0; c < 3; c++) begin : g_candidate
    occ_booth_mult u_bil (
      .a(blk_err[24*c +: 8]),
      .w(w_bil),
      .p(bil_product[c])
    );

    occ_booth_mult u_prev (
      .a(blk_err[24*c+8 +: 8]),
      .w(w_prev),
      .p(prev_product[c])
    );

    occ_booth_mult u_next (
      .a(blk_err[24*c+16 +: 8]),
      .w(w_next),
      .p(next_product[c])
    );

    occ_booth_mult u_covered (
      .a({blk_hits[8*c+4 +: 4], 4'd0}),
      .w(w_def),
      .p(covered_product[c])
    );

    occ_booth_mult u_uncovered (
      .a({blk_hits[8*c +: 4], 4'd0}),
      .w(w_def),
      .p(uncovered_product[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last <= 1'b0;
    end else begin
      p_valid <= blk_valid;
      p_first <= blk_valid & blk_first;
      p_last <= blk_valid & blk_last;
    end
  end

  // Load stage registers at every edge
  // Their contents are read only in the cycle after a valid flag loads them.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      p_bil[c] <= bil_product[c];
      p_prev[c] <= prev_product[c];
      p_next[c] <= next_product[c];
      p_covered[c] <= covered_product[c];
      p_uncovered[c] <= uncovered_product[c];
    end
  end

  // Hold the row's biases
  always_ff @(posedge clk) begin
    if (p_valid & p_first) begin
      row_bias <= rs_bias;
    end
  end

  assign bias = p_first ? rs_bias : row_bias;

  // Add biases and saturate
  // The normal class needs no saturation, since 254 + 255 stays below 512.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      covered_sum[c] = 10'(p_prev[c]) + 10'(p_covered[c]) + 10'(bias[15:8]);
      uncovered_sum[c] = 10'(p_next[c]) + 10'(p_uncovered[c]) + 10'(bias[23:16]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      d_cost[27*c +: 9] <= 9'(p_bil[c]) + 9'(bias[7:0]);
      d_cost[27*c+9 +: 9] <= covered_sum[c][9] ? 9'd511 : covered_sum[c][8:0];
      d_cost[27*c+18 +: 9] <= uncovered_sum[c][9] ? 9'd511 : uncovered_sum[c][8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
    end else begin
      d_valid <= p_valid;
      d_first <= p_first;
      d_last <= p_last;
    end
  end

  assign busy = p_valid | d_valid;

endmodule
