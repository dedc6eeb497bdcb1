// Packet decoder

module occ_decoder (
  input  logic        clk,
  input  logic        clk_fwd,
  input  logic        rst_n,

  // Input beat and its place in the row
  input  logic        take,
  input  logic        in_cfg,
  input  logic [71:0] in_data,
  input  logic        take_phase,
  input  logic [7:0]  take_column,
  input  logic        take_bank,

  // Configuration writes and row start
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [7:0]  cfg_data,
  output logic        row_start,
  output logic        data_held,

  // Block bus
  output logic        blk_valid,
  output logic        blk_first,
  output logic        blk_last,
  output logic [7:0]  blk_col,
  output logic        blk_bank,
  output logic [47:0] blk_vec,
  output logic [23:0] blk_hits,
  output logic [71:0] blk_err
);

  import occ_pkg::COLUMNS;

  logic        held_valid;
  logic        held_cfg;
  logic [71:0] held_data;
  logic        held_phase;
  logic [7:0]  held_column;
  logic        held_bank;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_cfg <= 1'b0;
    end else begin
      held_valid <= take;
      if (take) begin
        held_cfg <= in_cfg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_data <= in_data;
      held_phase <= take_phase;
      held_column <= take_column;
      held_bank <= take_bank;
    end
  end

  // Decode the held beat
  assign data_held = held_valid && !held_cfg;
  assign cfg_write = held_valid && held_cfg;
  assign cfg_addr = held_data[7:0];
  assign cfg_data = held_data[15:8];
  assign row_start = data_held && !held_phase && held_column == 8'd0;

  // Block bus
  always_ff @(posedge clk_fwd or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= data_held && held_phase;
    end
  end

  always_ff @(posedge clk_fwd) begin
    if (data_held && !held_phase) begin
      blk_vec <= held_data[47:0];
      blk_hits <= held_data[71:48];
    end
    if (data_held && held_phase) begin
      blk_err <= held_data;
      blk_col <= held_column;
      blk_bank <= held_bank;
      blk_first <= held_column == 8'd0;
      blk_last <= held_column == 8'(COLUMNS - 1);
    end
  end

endmodule
