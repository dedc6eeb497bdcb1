// Three-way modulo minimum

module occ_min3 #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] cost0,
  input  logic [WIDTH-1:0] cost1,
  input  logic [WIDTH-1:0] cost2,
  output logic [WIDTH-1:0] cost_min,
  output logic [1:0]       index
);

  // Compare modulo 2^WIDTH
  // The sign of lhs - rhs comes from a Kogge-Stone carry tree, because a ripple borrow does not fit the ACS cycle.
  function automatic logic is_less(input logic [WIDTH-1:0] lhs, input logic [WIDTH-1:0] rhs);
    logic [WIDTH-2:0] carry_generate;
    logic [WIDTH-2:0] carry_propagate;
    carry_generate = lhs[WIDTH-2:0] & ~rhs[WIDTH-2:0];
    carry_propagate = lhs[WIDTH-2:0] | ~rhs[WIDTH-2:0];
    carry_generate[0] = carry_generate[0] | carry_propagate[0];
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      for (int bit_index = WIDTH - 2; bit_index >= span; bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index]
                                  | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
      end
    end
    return lhs[WIDTH-1] ^ ~rhs[WIDTH-1] ^ carry_generate[WIDTH-2];
  endfunction

  logic less_1_0;
  logic less_2_0;
  logic less_2_1;
  logic take_2;

  // Compare all pairs
  assign less_1_0 = is_less(cost1, cost0);
  assign less_2_0 = is_less(cost2, cost0);
  assign less_2_1 = is_less(cost2, cost1);

  // Select the winner
  // A tie keeps the lower index, since every compare is strict.
  assign take_2 = less_2_0 & less_2_1;
  assign cost_min = take_2 ? cost2 : (less_1_0 ? cost1 : cost0);
  assign index = {take_2, ~take_2 & less_1_0};

endmodule
