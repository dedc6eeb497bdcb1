// Label output register

module occ_label_out (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        offer_en,
  input  logic        flush,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_request,
  input  logic        lbl_ready,
  output logic        lbl_valid,
  output logic [31:0] lbl_data
);

  logic data_shown;

  // Load when empty or when the offered label is taken, and not during a flush
  // lbl_ready arrives late in the cycle, so it reaches the load enable and
  // the FIFO read increment through at most two gates.
  assign fifo_request = !flush && (!lbl_valid || lbl_ready);

  // Offer only while offer_en is high
  // offer_en falls at once with the core reset, and the flush follows two
  // edges later. A word that is read while offer_en is low is dropped. Once a
  // label has been offered, the word register loads with the read and only
  // the offer can be withheld. Before that, lbl_data stays zero until a label
  // is offered, so the word waits for offer_en as well.
  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      lbl_valid <= 1'b0;
      lbl_data <= 32'd0;
      data_shown <= 1'b0;
    end else begin
      if (lbl_valid) begin
        data_shown <= 1'b1;
      end
      if (fifo_request) begin
        lbl_valid <= fifo_valid && offer_en;
        if (fifo_valid && (data_shown || offer_en)) begin
          lbl_data <= fifo_data;
        end
      end
    end
  end

endmodule
