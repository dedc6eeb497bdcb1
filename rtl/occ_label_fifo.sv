// Label FIFO, core clock to vector clock

module occ_label_fifo (
  // Write side, core clock
  input  logic        wr_clk,
  input  logic        store_clk,
  input  logic        wr_rst_n,
  input  logic        wr_drop,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [4:0]  wr_level,

  // Read side, vector clock
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_flush,
  input  logic        rd_request,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  logic [31:0] storage [16];
  logic [3:0]  store_count;
  logic [4:0]  write_count;
  logic [4:0]  write_gray;
  logic [4:0]  write_count_next;
  logic [4:0]  read_gray_synced;
  logic [4:0]  read_count_synced;
  logic [4:0]  read_count;
  logic [4:0]  read_gray;
  logic [4:0]  read_count_next;
  logic [4:0]  write_gray_synced;

  // Storage
  // The slot comes from a count that the write-side reset clears only at a
  // clock edge. A reset that lands on a write then can't move that write onto
  // a slot that the read side may present.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_drop) begin
      store_count <= 4'd0;
    end else if (wr_en) begin
      store_count <= store_count + 4'd1;
    end
  end

  always_ff @(posedge store_clk) begin
    if (wr_en) begin
      storage[store_count] <= wr_data;
    end
  end

  // Write pointer
  assign write_count_next = write_count + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= 5'd0;
      write_gray <= 5'd0;
    end else if (wr_drop) begin
      write_count <= 5'd0;
      write_gray <= 5'd0;
    end else if (wr_en) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Level seen by the writer
  occ_sync #(.WIDTH(5)) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_count_synced[bit_index] = ^(read_gray_synced >> bit_index);
    end
  end

  assign wr_level = write_count - read_count_synced;

  // Read pointer
  // A core reset clears the write side at once, and its pointer can then
  // jump by several bits. The third stage holds that jump back for one more
  // edge than the flush request takes to stop the reads.
  occ_sync #(.WIDTH(5), .STAGES(3)) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign rd_valid = read_gray != write_gray_synced;
  assign rd_data = storage[read_count[3:0]];
  assign read_count_next = read_count + 5'd1;

  // The flush clears the pointer at clock edges while no word is loaded.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= 5'd0;
      read_gray <= 5'd0;
    end else if (rd_flush) begin
      read_count <= 5'd0;
      read_gray <= 5'd0;
    end else if (rd_request && rd_valid) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
