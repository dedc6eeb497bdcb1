// Label output register

module occ_label_out (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_request,
  input  logic        lbl_ready,
  output logic        lbl_valid,
  output logic [31:0] lbl_data
);

  // Load when empty or when the offered label is taken, and not during a flush
  // lbl_ready arrives late in the cycle, so it reaches the load enable and
  // the FIFO read increment through at most two gates.
  assign fifo_request = !flush && (!lbl_valid || lbl_ready);

  // Offer only what the FIFO holds while no flush is on
  // Every input here is a flop of the vector clock, a port of that clock or
  // the FIFO word that the synchronized write pointer shows. A label that is
  // taken leaves at its edge, during a flush as well. lbl_data loads only
  // with an offer, so it stays zero after a vector reset until the first one.
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_valid <= 1'b0;
      lbl_data <= 32'd0;
    end else begin
      if (!lbl_valid || lbl_ready) begin
        lbl_valid <= fifo_request && fifo_valid;
      end
      if (fifo_request && fifo_valid) begin
        lbl_data <= fifo_data;
      end
    end
  end

endmodule
