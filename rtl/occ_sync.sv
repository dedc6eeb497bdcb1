// Synchronizer of two or three stages

module occ_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      second_stage <= '0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  if (STAGES == 3) begin : g_third
    logic [WIDTH-1:0] third_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        third_stage <= '0;
      end else begin
        third_stage <= second_stage;
      end
    end

    assign q = third_stage;
  end else begin : g_two
    assign q = second_stage;
  end

endmodule
