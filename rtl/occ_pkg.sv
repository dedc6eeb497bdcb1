// Occlusion classifier constants

package occ_pkg;

  // Sizes
  localparam int SURVIVOR_WIDTH = 14;
  localparam int COLUMNS = 240;

  // Register reset values
  localparam logic [7:0] RESET_W_BIL = 8'd128;
  localparam logic [7:0] RESET_W_PREV = 8'd128;
  localparam logic [7:0] RESET_W_NEXT = 8'd128;
  localparam logic [7:0] RESET_W_DEF = 8'd64;
  localparam logic [7:0] RESET_BIAS_NORMAL = 8'd0;
  localparam logic [7:0] RESET_BIAS_COVERED = 8'd16;
  localparam logic [7:0] RESET_BIAS_UNCOVERED = 8'd16;
  localparam logic [7:0] RESET_W_SMOOTH = 8'd64;
  localparam logic [7:0] RESET_CLAMP = 8'd64;
  localparam logic [7:0] RESET_PEN_SAME = 8'd0;
  localparam logic [7:0] RESET_PEN_CHANGE = 8'd32;
  localparam logic [71:0] RESET_PEN = {
    RESET_PEN_SAME, RESET_PEN_CHANGE, RESET_PEN_CHANGE,
    RESET_PEN_CHANGE, RESET_PEN_SAME, RESET_PEN_CHANGE,
    RESET_PEN_CHANGE, RESET_PEN_CHANGE, RESET_PEN_SAME
  };

  // Register addresses
  localparam logic [7:0] ADDR_W_BIL = 8'h00;
  localparam logic [7:0] ADDR_W_PREV = 8'h01;
  localparam logic [7:0] ADDR_W_NEXT = 8'h02;
  localparam logic [7:0] ADDR_W_DEF = 8'h03;
  localparam logic [7:0] ADDR_BIAS_NORMAL = 8'h04;
  localparam logic [7:0] ADDR_BIAS_COVERED = 8'h05;
  localparam logic [7:0] ADDR_BIAS_UNCOVERED = 8'h06;
  localparam logic [7:0] ADDR_W_SMOOTH = 8'h07;
  localparam logic [7:0] ADDR_CLAMP = 8'h08;
  localparam logic [7:0] ADDR_PEN_BASE = 8'h10;

endpackage
