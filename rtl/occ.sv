// Occlusion classifier

module occ (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_cfg,
  input  logic [71:0] in_data,
  input  logic        vclk,
  input  logic        vrst_n,
  output logic        lbl_valid,
  input  logic        lbl_ready,
  output logic [31:0] lbl_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  import occ_pkg::COLUMNS;

  // Resets
  logic core_rst_n;
  logic vector_rst_n;
  logic vector_drop;
  logic label_rst_n;
  logic flush_rst_n;
  logic read_flush;

  // Clock branches
  logic clk_fwd;
  logic clk_cfg;
  logic clk_trace;
  logic clk_store;
  logic forward_en;
  logic config_en;

  // Input handshake and decoder
  logic        take;
  logic        take_last;
  logic        take_phase;
  logic [7:0]  take_column;
  logic        take_bank;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [7:0]  cfg_data;
  logic        row_start;
  logic        data_held;

  // Block bus
  logic        blk_valid;
  logic        blk_first;
  logic        blk_last;
  logic [7:0]  blk_col;
  logic        blk_bank;
  logic [47:0] blk_vec;
  logic [23:0] blk_hits;
  logic [71:0] blk_err;

  // Row set
  logic [7:0]  rs_w_bil;
  logic [7:0]  rs_w_prev;
  logic [7:0]  rs_w_next;
  logic [7:0]  rs_w_def;
  logic [23:0] rs_bias;
  logic [7:0]  rs_w_smooth;
  logic [7:0]  rs_clamp;
  logic [71:0] rs_pen;

  // Forward datapath
  logic         d_valid;
  logic         d_first;
  logic         d_last;
  logic [80:0]  d_cost;
  logic         dc_busy;
  // verilator lint_off UNUSEDSIGNAL
  logic         t_valid;
  logic         t_first;
  // verilator lint_on UNUSEDSIGNAL
  logic [71:0]  t_product;
  logic         tc_busy;
  logic         bp_valid;
  logic         bp_first;
  logic         bp_last;
  logic [35:0]  bp;
  logic         fin_valid;
  logic [3:0]   fin_state;
  logic         acs_busy;

  // Memories
  logic        vec_wr_en;
  logic [8:0]  vec_wr_addr;
  logic [47:0] vec_wr_data;
  logic        dc_wr_en;
  logic [8:0]  dc_wr_addr;
  logic [80:0] dc_wr_data;
  logic        bp_wr_en;
  logic [8:0]  bp_wr_addr;
  logic [35:0] bp_wr_data;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] dc_rd_data [3];
  logic [31:0] bp0_rd_data;
  logic [31:0] vec0_rd_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] bp1_rd_data;
  logic [31:0] vec1_rd_data;
  // verilator lint_on UNUSEDSIGNAL

  // Traceback and output
  logic        end_bank;
  logic [1:0]  trace_hold;
  logic        trace_idle;
  logic        trace_gate_en;
  logic [4:0]  fifo_level;
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic        fifo_request;
  logic        fifo_valid;
  logic [31:0] fifo_rd_data;

  assign scan_out = 8'd0;

  // Reset synchronizers
  // The traceback and the FIFO's write side take the core reset at once. The
  // vector reset reaches them only through u_drop_sync, as a clear at clk
  // edges, so that the core domain, which runs on through a vector reset,
  // never samples state that this reset changes between edges. The read side
  // and the output register take the vector reset alone.
  occ_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  occ_reset_sync u_vector_reset (
    .clk        (clk),
    .rst_n      (vrst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (vector_rst_n)
  );

  occ_sync #(.WIDTH(1)) u_drop_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (!vector_rst_n),
    .q     (vector_drop)
  );

  occ_reset_sync u_label_reset (
    .clk        (vclk),
    .rst_n      (vrst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (label_rst_n)
  );

  // Core reset on the vector clock
  // The core reset reaches the FIFO's read side and the output register only
  // through a further synchronizer of the vector clock. While the flush
  // lasts, the output register loads nothing and the read pointer is cleared
  // at every edge. The flush starts at the second edge after rst_n falls,
  // or the third when the first stage settles late.
  occ_reset_sync u_flush_reset (
    .clk        (vclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (flush_rst_n)
  );

  occ_sync #(.WIDTH(1)) u_flush_sync (
    .clk   (vclk),
    .rst_n (label_rst_n),
    .d     (!flush_rst_n),
    .q     (read_flush)
  );

  // Root clock gates
  assign forward_en = data_held || blk_valid || dc_busy || tc_busy || acs_busy;

  occ_clock_gate u_fwd_gate (
    .clk     (clk),
    .en      (forward_en),
    .test_en (scan_en),
    .gclk    (clk_fwd)
  );

  // Open the configuration gate during reset as well. The registers reset
  // asynchronously, but a two-state simulator starts the reset net low with
  // no edge and loads the nonzero reset values only at a clock edge.
  assign config_en = cfg_write || row_start || !core_rst_n;

  occ_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (config_en),
    .test_en (scan_en),
    .gclk    (clk_cfg)
  );

  occ_clock_gate u_trace_gate (
    .clk     (clk),
    .en      (trace_gate_en),
    .test_en (scan_en),
    .gclk    (clk_trace)
  );

  occ_clock_gate u_store_gate (
    .clk     (clk),
    .en      (fifo_write),
    .test_en (scan_en),
    .gclk    (clk_store)
  );

  // Input handshake, rows and banks
  occ_row_ctrl u_row_ctrl (
    .clk         (clk),
    .clk_fwd     (clk_fwd),
    .rst_n       (core_rst_n),
    .in_valid    (in_valid),
    .in_cfg      (in_cfg),
    .in_ready    (in_ready),
    .take        (take),
    .take_last   (take_last),
    .take_phase  (take_phase),
    .take_column (take_column),
    .take_bank   (take_bank),
    .fin_valid   (fin_valid),
    .fin_bank    (end_bank),
    .trace_hold  (trace_hold),
    .blk_valid   (blk_valid),
    .blk_col     (blk_col),
    .blk_bank    (blk_bank),
    .blk_vec     (blk_vec),
    .d_valid     (d_valid),
    .d_first     (d_first),
    .d_last      (d_last),
    .d_cost      (d_cost),
    .bp_valid    (bp_valid),
    .bp_first    (bp_first),
    .bp_last     (bp_last),
    .bp          (bp),
    .vec_wr_en   (vec_wr_en),
    .vec_wr_addr (vec_wr_addr),
    .vec_wr_data (vec_wr_data),
    .dc_wr_en    (dc_wr_en),
    .dc_wr_addr  (dc_wr_addr),
    .dc_wr_data  (dc_wr_data),
    .bp_wr_en    (bp_wr_en),
    .bp_wr_addr  (bp_wr_addr),
    .bp_wr_data  (bp_wr_data)
  );

  // Packet decoder and registers
  occ_decoder u_decoder (
    .clk         (clk),
    .clk_fwd     (clk_fwd),
    .rst_n       (core_rst_n),
    .take        (take),
    .in_cfg      (in_cfg),
    .in_data     (in_data),
    .take_phase  (take_phase),
    .take_column (take_column),
    .take_bank   (take_bank),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .row_start   (row_start),
    .data_held   (data_held),
    .blk_valid   (blk_valid),
    .blk_first   (blk_first),
    .blk_last    (blk_last),
    .blk_col     (blk_col),
    .blk_bank    (blk_bank),
    .blk_vec     (blk_vec),
    .blk_hits    (blk_hits),
    .blk_err     (blk_err)
  );

  occ_config u_config (
    .clk_cfg     (clk_cfg),
    .rst_n       (core_rst_n),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .row_start   (row_start),
    .rs_w_bil    (rs_w_bil),
    .rs_w_prev   (rs_w_prev),
    .rs_w_next   (rs_w_next),
    .rs_w_def    (rs_w_def),
    .rs_bias     (rs_bias),
    .rs_w_smooth (rs_w_smooth),
    .rs_clamp    (rs_clamp),
    .rs_pen      (rs_pen)
  );

  // Forward pass
  occ_data_cost u_data_cost (
    .clk       (clk_fwd),
    .rst_n     (core_rst_n),
    .blk_valid (blk_valid),
    .blk_first (blk_first),
    .blk_last  (blk_last),
    .blk_err   (blk_err),
    .blk_hits  (blk_hits),
    .rs_w_bil  (rs_w_bil),
    .rs_w_prev (rs_w_prev),
    .rs_w_next (rs_w_next),
    .rs_w_def  (rs_w_def),
    .rs_bias   (rs_bias),
    .d_valid   (d_valid),
    .d_first   (d_first),
    .d_last    (d_last),
    .d_cost    (d_cost),
    .busy      (dc_busy)
  );

  occ_trans_cost u_trans_cost (
    .clk         (clk_fwd),
    .rst_n       (core_rst_n),
    .blk_valid   (blk_valid),
    .blk_first   (blk_first),
    .blk_vec     (blk_vec),
    .rs_w_smooth (rs_w_smooth),
    .rs_clamp    (rs_clamp),
    .t_valid     (t_valid),
    .t_first     (t_first),
    .t_product   (t_product),
    .busy        (tc_busy)
  );

  occ_acs u_acs (
    .clk       (clk_fwd),
    .rst_n     (core_rst_n),
    .in_valid  (d_valid),
    .in_first  (d_first),
    .in_last   (d_last),
    .d_cost    (d_cost),
    .t_product (t_product),
    .rs_pen    (rs_pen),
    .bp_valid  (bp_valid),
    .bp_first  (bp_first),
    .bp_last   (bp_last),
    .bp        (bp),
    .fin_valid (fin_valid),
    .fin_state (fin_state),
    .busy      (acs_busy)
  );

  // Row memories, bank in the top address bit
  occ_sram_512x32 u_dc0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (dc_wr_en),
    .wr_addr (dc_wr_addr),
    .wr_data ({5'd0, dc_wr_data[26:0]}),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (dc_rd_data[0])
  );

  occ_sram_512x32 u_dc1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (dc_wr_en),
    .wr_addr (dc_wr_addr),
    .wr_data ({5'd0, dc_wr_data[53:27]}),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (dc_rd_data[1])
  );

  occ_sram_512x32 u_dc2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (dc_wr_en),
    .wr_addr (dc_wr_addr),
    .wr_data ({5'd0, dc_wr_data[80:54]}),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (dc_rd_data[2])
  );

  occ_sram_512x32 u_bp0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bp_wr_en),
    .wr_addr (bp_wr_addr),
    .wr_data (bp_wr_data[31:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (bp0_rd_data)
  );

  occ_sram_512x32 u_bp1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bp_wr_en),
    .wr_addr (bp_wr_addr),
    .wr_data ({28'd0, bp_wr_data[35:32]}),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (bp1_rd_data)
  );

  occ_sram_512x32 u_vec0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (vec_wr_en),
    .wr_addr (vec_wr_addr),
    .wr_data (vec_wr_data[31:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (vec0_rd_data)
  );

  occ_sram_512x32 u_vec1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (vec_wr_en),
    .wr_addr (vec_wr_addr),
    .wr_data ({16'd0, vec_wr_data[47:32]}),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (vec1_rd_data)
  );

  // Traceback
  occ_traceback u_traceback (
    .clk           (clk),
    .clk_fwd       (clk_fwd),
    .clk_trace     (clk_trace),
    .rst_n         (core_rst_n),
    .drop          (vector_drop),
    .blk_valid     (blk_valid),
    .blk_last      (blk_last),
    .blk_bank      (blk_bank),
    .blk_vec       (blk_vec),
    .d_valid       (d_valid),
    .d_last        (d_last),
    .d_cost        (d_cost),
    .bp_valid      (bp_valid),
    .bp_last       (bp_last),
    .bp            (bp),
    .fin_valid     (fin_valid),
    .fin_state     (fin_state),
    .end_bank      (end_bank),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_dcost      ({dc_rd_data[2][26:0], dc_rd_data[1][26:0], dc_rd_data[0][26:0]}),
    .rd_bp         ({bp1_rd_data[3:0], bp0_rd_data}),
    .rd_vec        ({vec1_rd_data[15:0], vec0_rd_data}),
    .fifo_level    (fifo_level),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .trace_hold    (trace_hold),
    .trace_idle    (trace_idle),
    .trace_gate_en (trace_gate_en)
  );

  // Crossing to the vector clock
  occ_label_fifo u_label_fifo (
    .wr_clk     (clk),
    .store_clk  (clk_store),
    .wr_rst_n   (core_rst_n),
    .wr_drop    (vector_drop),
    .wr_en      (fifo_write),
    .wr_data    (fifo_data),
    .wr_level   (fifo_level),
    .rd_clk     (vclk),
    .rd_rst_n   (label_rst_n),
    .rd_flush   (read_flush),
    .rd_request (fifo_request),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_rd_data)
  );

  occ_label_out u_label_out (
    .vclk         (vclk),
    .rst_n        (label_rst_n),
    .flush        (read_flush),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_rd_data),
    .fifo_request (fifo_request),
    .lbl_ready    (lbl_ready),
    .lbl_valid    (lbl_valid),
    .lbl_data     (lbl_data)
  );

  // First label of a row within 11 cycles of its last beat
  // The window opens when the previous row is out of the traceback and the
  // FIFO has room. The FIFO reset closes it, because that row is dropped.
  logic       latency_checked;
  logic       first_label;
  logic       window_open;
  logic [3:0] window_count;

  assign latency_checked = take_last && trace_idle && fifo_level < 5'd16;
  assign first_label = fifo_write && fifo_data[29:22] == 8'(COLUMNS - 1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_open <= 1'b0;
      window_count <= 4'd0;
    end else if (vector_drop) begin
      window_open <= 1'b0;
      window_count <= 4'd0;
    end else if (latency_checked) begin
      window_open <= 1'b1;
      window_count <= 4'd1;
    end else if (window_open) begin
      window_open <= !first_label;
      window_count <= window_count + 4'd1;
    end
  end

  assert property (@(posedge clk) !(window_open && !first_label && window_count == 4'd11));

  // Forward gate shut once the last block has left
  // A row's last block stays longest, through its row-end decision, and keeps the gate open up to the ninth edge
  // after its last beat. The check waits for the first reset, since a random power-up state can hold any busy
  // flag. Synthesis leaves it out, because any added logic, even logic that is later removed, changes the netlist.
`ifndef SYNTHESIS
  bit         forward_armed = 1'b0;
  logic [3:0] forward_quiet;

  always_latch begin
    if (!core_rst_n) begin
      forward_armed = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      forward_quiet <= 4'd15;
    end else if (take && !in_cfg) begin
      forward_quiet <= 4'd0;
    end else if (forward_quiet != 4'd15) begin
      forward_quiet <= forward_quiet + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n || !forward_armed) forward_quiet < 4'd9 || !forward_en);
`endif

endmodule
