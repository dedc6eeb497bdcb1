// Booth multiplier unit testbench
`timescale 1ns/1ps

module occ_booth_tb;

  localparam int PAIRS = 65536;

  logic [7:0] a;
  logic [7:0] w;
  logic [7:0] p;
  logic [7:0] expected [0:PAIRS-1];
  int errors;

  occ_booth_mult dut (
    .a(a),
    .w(w),
    .p(p)
  );

  initial begin : main
    // Mark every entry so that a short file is caught; 255 is never a product
    for (int i = 0; i < PAIRS; i++)
      expected[i] = 8'hff;
    $readmemh("tests/cases/booth.exp.hex", expected);
    for (int i = 0; i < PAIRS; i++) begin
      if (expected[i] == 8'hff) begin
        $display("BENCH FAIL booth: tests/cases/booth.exp.hex is missing or short at line %0d", i);
        $finish;
      end
    end

    // Compare every operand pair
    errors = 0;
    for (int i = 0; i < PAIRS; i++) begin
      {a, w} = 16'(i);
      #1;
      if (p !== expected[i]) begin
        errors++;
        if (errors <= 10)
          $display("booth: a %0d w %0d gives %0d, expected %0d", a, w, p, expected[i]);
      end
      if (i % 16384 == 16383)
        $display("booth: %0d of %0d pairs checked, %0d errors", i + 1, PAIRS, errors);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL booth: %0d of %0d products differ", errors, PAIRS);
    $finish;
  end

endmodule
