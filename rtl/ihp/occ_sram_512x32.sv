// SRAM 512x32, IHP SG13G2

module occ_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_clk;
  logic        read_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [31:0] macro_dout;

  // Port clocks
  occ_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  occ_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // Port A writes, port B reads, BIST inputs tied off
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    // verilator lint_off PINCONNECTEMPTY
    .A_DOUT      (),
    // verilator lint_on PINCONNECTEMPTY
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Capture read data
  // The capture register adds the cycle that the sky130 macro needs, so both
  // kits give the same read latency.
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  occ_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

  // Same-word access
  assert property (@(posedge clk) !(wr_en && rd_en && wr_addr == rd_addr));

endmodule
