// Label output register

module occ_label_out (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_request,
  input  logic        lbl_ready,
  output logic        lbl_valid,
  output logic [31:0] lbl_data
);

  // Load when empty or when the offered label is taken
  // lbl_ready arrives late in the cycle, so it reaches the load enable and
  // the FIFO read increment through at most two gates.
  assign fifo_request = !lbl_valid || lbl_ready;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_valid <= 1'b0;
      lbl_data <= 32'd0;
    end else if (fifo_request) begin
      lbl_valid <= fifo_valid;
      if (fifo_valid) begin
        lbl_data <= fifo_data;
      end
    end
  end

endmodule
