// Transition cost unit

module occ_trans_cost (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         blk_valid,
  input  logic         blk_first,
  input  logic [47:0]  blk_vec,
  input  logic [7:0]   rs_w_smooth,
  input  logic [7:0]   rs_clamp,
  output logic         t_valid,
  output logic         t_first,
  output logic [71:0]  t_product,
  output logic         busy
);

  logic [47:0] prev_vec;
  logic [7:0]  row_clamp;
  logic [7:0]  row_w_smooth;

  logic [9:0]  delta_x [3][3];
  logic [7:0]  delta_y [3][3];
  logic [9:0]  distance [3][3];
  logic [7:0]  clamped [3][3];

  logic        s_valid;
  logic        s_first;
  logic [7:0]  s_clamped [3][3];
  logic [7:0]  product [3][3];

  // Keep the previous block's vectors
  always_ff @(posedge clk) begin
    if (blk_valid) begin
      prev_vec <= blk_vec;
    end
  end

  // Hold the row's clamp
  // A first block's costs are never used, so its own stages may still run on the old copy while loading the new one.
  always_ff @(posedge clk) begin
    if (blk_valid & blk_first) begin
      row_clamp <= rs_clamp;
    end
  end

  // Measure and clamp the vector distances
  // Both differences are formed and the non-negative one is kept, which avoids a negation after the subtract.
  always_comb begin
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        logic signed [9:0] from_x;
        logic signed [9:0] to_x;
        logic signed [7:0] from_y;
        logic signed [7:0] to_y;
        logic [9:0] forward_x;
        logic [9:0] backward_x;
        logic [7:0] forward_y;
        logic [7:0] backward_y;
        from_x = 10'(signed'(prev_vec[16*from +: 9]));
        to_x = 10'(signed'(blk_vec[16*to +: 9]));
        from_y = 8'(signed'(prev_vec[16*from+9 +: 7]));
        to_y = 8'(signed'(blk_vec[16*to+9 +: 7]));
        forward_x = from_x - to_x;
        backward_x = to_x - from_x;
        forward_y = from_y - to_y;
        backward_y = to_y - from_y;
        delta_x[from][to] = forward_x[9] ? backward_x : forward_x;
        delta_y[from][to] = forward_y[7] ? backward_y : forward_y;
        distance[from][to] = delta_x[from][to] + 10'(delta_y[from][to]);
        clamped[from][to] = (distance[from][to] > 10'(row_clamp)) ? row_clamp : distance[from][to][7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
    end else begin
      s_valid <= blk_valid;
      s_first <= blk_valid & blk_first;
    end
  end

  // Load stage registers at every edge
  // Their contents are read only in the cycle after a valid flag loads them.
  always_ff @(posedge clk) begin
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        s_clamped[from][to] <= clamped[from][to];
      end
    end
  end

  // Hold the row's weight
  always_ff @(posedge clk) begin
    if (s_valid & s_first) begin
      row_w_smooth <= rs_w_smooth;
    end
  end

  // Weight the distances
  for (genvar from = 0; from < 3; from++) begin : g_from
    for (genvar to = 0; to < 3; to++) begin : g_to
      occ_booth_mult u_smooth (
        .a(s_clamped[from][to]),
        .w(row_w_smooth),
        .p(product[from][to])
      );
    end
  end

  // Register the weighted distances, pair (c', c) at bits 8*(3c'+c)+7 : 8*(3c'+c)
  always_ff @(posedge clk) begin
    for (int from = 0; from < 3; from++) begin
      for (int to = 0; to < 3; to++) begin
        t_product[8*(3*from+to) +: 8] <= product[from][to];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_first <= 1'b0;
    end else begin
      t_valid <= s_valid;
      t_first <= s_first;
    end
  end

  assign busy = s_valid | t_valid;

endmodule
