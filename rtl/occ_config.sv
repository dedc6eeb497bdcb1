// Configuration registers

module occ_config (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [7:0]  cfg_data,
  input  logic        row_start,

  // Row set
  output logic [7:0]  rs_w_bil,
  output logic [7:0]  rs_w_prev,
  output logic [7:0]  rs_w_next,
  output logic [7:0]  rs_w_def,
  output logic [23:0] rs_bias,
  output logic [7:0]  rs_w_smooth,
  output logic [7:0]  rs_clamp,
  output logic [71:0] rs_pen
);

  import occ_pkg::*;

  logic [7:0]  shadow_w_bil;
  logic [7:0]  shadow_w_prev;
  logic [7:0]  shadow_w_next;
  logic [7:0]  shadow_w_def;
  logic [23:0] shadow_bias;
  logic [7:0]  shadow_w_smooth;
  logic [7:0]  shadow_clamp;
  logic [71:0] shadow_pen;

  // Shadow registers
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      shadow_w_bil <= RESET_W_BIL;
      shadow_w_prev <= RESET_W_PREV;
      shadow_w_next <= RESET_W_NEXT;
      shadow_w_def <= RESET_W_DEF;
      shadow_bias <= {RESET_BIAS_UNCOVERED, RESET_BIAS_COVERED, RESET_BIAS_NORMAL};
      shadow_w_smooth <= RESET_W_SMOOTH;
      shadow_clamp <= RESET_CLAMP;
      shadow_pen <= RESET_PEN;
    end else if (cfg_write) begin
      case (cfg_addr)
        ADDR_W_BIL: shadow_w_bil <= cfg_data;
        ADDR_W_PREV: shadow_w_prev <= cfg_data;
        ADDR_W_NEXT: shadow_w_next <= cfg_data;
        ADDR_W_DEF: shadow_w_def <= cfg_data;
        ADDR_BIAS_NORMAL: shadow_bias[7:0] <= cfg_data;
        ADDR_BIAS_COVERED: shadow_bias[15:8] <= cfg_data;
        ADDR_BIAS_UNCOVERED: shadow_bias[23:16] <= cfg_data;
        ADDR_W_SMOOTH: shadow_w_smooth <= cfg_data;
        ADDR_CLAMP: shadow_clamp <= cfg_data;
        default: begin
          for (int index = 0; index < 9; index++) begin
            if (cfg_addr == ADDR_PEN_BASE + 8'(index)) begin
              shadow_pen[8*index +: 8] <= cfg_data;
            end
          end
        end
      endcase
    end
  end

  // Row set, copied when a row's first data beat is decoded
  // A configuration beat taken one cycle before that data beat was decoded
  // one edge earlier, so it is already in the shadow and applies to the row.
  always_ff @(posedge clk_cfg) begin
    if (row_start) begin
      rs_w_bil <= shadow_w_bil;
      rs_w_prev <= shadow_w_prev;
      rs_w_next <= shadow_w_next;
      rs_w_def <= shadow_w_def;
      rs_bias <= shadow_bias;
      rs_w_smooth <= shadow_w_smooth;
      rs_clamp <= shadow_clamp;
      rs_pen <= shadow_pen;
    end
  end

endmodule
