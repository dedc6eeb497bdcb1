// SRAM 512x32, sky130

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

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    // verilator lint_off PINCONNECTEMPTY
    .dout0  (),
    // verilator lint_on PINCONNECTEMPTY
    .clk1   (read_clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // Capture read data
  // The macro drives dout1 after the falling edge and to unknown again after
  // the next read edge, so the capture register sits at the pins with no
  // logic in front of it and is clocked only in the cycle after a read.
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
