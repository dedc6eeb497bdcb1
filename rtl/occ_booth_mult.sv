// Truncated Booth multiplier

module occ_booth_mult (
  input  logic [7:0] a,
  input  logic [7:0] w,
  output logic [7:0] p
);

  logic [10:0]       weight_bits;
  logic [4:0]        negative;
  logic [4:0]        single;
  logic [4:0]        double;
  logic [8:0]        magnitude [5];
  logic [16:0]       row [5];
  logic [3:0]        dropped;
  logic [2:0]        compensation;
  logic [8:0]        total;

  // Recode the zero-extended weight
  // Bit 0 stands for w_-1 and the two top bits for w_8 and w_9, so weights of 128 and above stay positive.
  assign weight_bits = {2'b00, w, 1'b0};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      negative[k] = weight_bits[2*k+2] & ~(weight_bits[2*k+1] & weight_bits[2*k]);
      single[k] = weight_bits[2*k+1] ^ weight_bits[2*k];
      double[k] = (weight_bits[2*k+2] & ~weight_bits[2*k+1] & ~weight_bits[2*k])
                | (~weight_bits[2*k+2] & weight_bits[2*k+1] & weight_bits[2*k]);
    end
  end

  // Form partial product rows
  // A negative row is the one's complement of its magnitude, without the +1.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      magnitude[k] = 9'd0;
      if (single[k]) begin
        magnitude[k] = {1'b0, a};
      end
      if (double[k]) begin
        magnitude[k] = {a, 1'b0};
      end
      row[k] = 17'(magnitude[k]) << (2 * k);
      if (negative[k]) begin
        row[k] = ~row[k];
      end
    end
  end

  // Compensate the dropped columns
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dropped[k] = row[k][7];
    end
    compensation[0] = dropped[0] | dropped[1];
    compensation[1] = dropped[2] | dropped[3];
    compensation[2] = (dropped[0] & dropped[1]) | (dropped[2] & dropped[3]);
  end

  // Sum the kept columns
  // Nine bits modulo 2^9 are enough because the true sum lies in -1 to 254, so the sign extension of the rows can
  // be left out. Only a = 0 with w = 170 or 171 gives -1.
  assign total = row[0][16:8] + row[1][16:8] + row[2][16:8] + row[3][16:8] + row[4][16:8]
               + 9'(compensation[0]) + 9'(compensation[1]) + 9'(compensation[2]);

  // Clamp at zero
  assign p = total[8] ? 8'd0 : total[7:0];

endmodule
