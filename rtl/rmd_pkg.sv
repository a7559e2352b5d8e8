// Shared sizes, latencies and tables of the Hoodoo-RMD datapaths.
package rmd_pkg;

  // SIZING
  localparam int PIXELS_PER_CYCLE = 2;
  localparam int PIXEL_BITS = 12;
  localparam int SITE_BITS = 16;              // combined row site, four fraction bits on white
  localparam int MAX_WIDTH = 1024;
  localparam int WORD_PAIRS = 2;              // pixel pairs per 64-bit SRAM word
  localparam int LOOKAHEAD_BEATS = 4;

  // DATAPATH LATENCIES IN BEATS
  localparam int WHITE_LATENCY = 11;
  localparam int GUIDED_LATENCY = 15;

  // COLORS
  localparam logic [1:0] COLOR_R = 2'd0;
  localparam logic [1:0] COLOR_G = 2'd1;
  localparam logic [1:0] COLOR_B = 2'd2;
  localparam logic [1:0] COLOR_W = 2'd3;

  // RANGE KERNEL
  function automatic logic [7:0] kernel(input logic [4:0] index);
    case (index)
      5'd0: kernel = 8'd255;
      5'd1: kernel = 8'd253;
      5'd2: kernel = 8'd247;
      5'd3: kernel = 8'd238;
      5'd4: kernel = 8'd225;
      5'd5: kernel = 8'd210;
      5'd6: kernel = 8'd192;
      5'd7: kernel = 8'd174;
      5'd8: kernel = 8'd155;
      5'd9: kernel = 8'd135;
      5'd10: kernel = 8'd117;
      5'd11: kernel = 8'd99;
      5'd12: kernel = 8'd83;
      5'd13: kernel = 8'd68;
      5'd14: kernel = 8'd55;
      5'd15: kernel = 8'd44;
      5'd16: kernel = 8'd35;
      5'd17: kernel = 8'd27;
      5'd18: kernel = 8'd20;
      5'd19: kernel = 8'd15;
      5'd20: kernel = 8'd11;
      5'd21: kernel = 8'd8;
      5'd22: kernel = 8'd6;
      5'd23: kernel = 8'd4;
      5'd24: kernel = 8'd3;
      5'd25: kernel = 8'd2;
      5'd26: kernel = 8'd1;
      5'd27: kernel = 8'd1;
      5'd28: kernel = 8'd1;
      default: kernel = 8'd0;
    endcase
  endfunction

  // RECIPROCAL SEED
  function automatic logic [11:0] reciprocal_seed(input logic [5:0] index);
    reciprocal_seed = 12'((1 << 23) / (2064 + 32 * int'(index)));
  endfunction

endpackage
