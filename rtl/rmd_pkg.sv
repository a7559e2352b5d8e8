// Shared sizes, latencies and tables of the Hoodoo-RMD datapaths.
package rmd_pkg;

  // SIZING
  // Some of these sizes are stated for the documents and the testbench and used by no module.
  /* verilator lint_off UNUSEDPARAM */
`ifdef RMD_PIXELS_PER_CYCLE
  localparam int PIXELS_PER_CYCLE = `RMD_PIXELS_PER_CYCLE;
`else
  localparam int PIXELS_PER_CYCLE = 1;
`endif
  localparam int PIXEL_BITS = 12;
  localparam int SITE_BITS = 16;              // combined row site, four fraction bits on white
  localparam int MAX_WIDTH = 1024;
  localparam int WORD_PAIRS = 2;              // pixel pairs per 64-bit SRAM word
  localparam int LOOKAHEAD_BEATS = 4;
  /* verilator lint_on UNUSEDPARAM */

  // BEAT PHASES
  // At one pixel a cycle a beat lasts two cycles. Registers that step once a beat load in one of
  // the two phases, chosen so that the live row passes a register a cycle, as at two pixels a cycle.
  localparam bit HALF_RATE = PIXELS_PER_CYCLE == 1;

  // DATAPATH LATENCIES IN CYCLES
  localparam int WHITE_LATENCY = 10;
  localparam int GUIDED_LATENCY = HALF_RATE ? 14 : 15;

  // STREAM TAGS
  localparam int WHITE_TAG_BITS = 12;         // {odd-column whites, combined row buffer, pair}
  localparam int GUIDED_TAG_BITS = 11;        // {unexpected words, cut, stripe end, row end}

  // GUIDED SLOT
  // What the guided stream needs of a row slot, in physical row order (C0 to C3, then the live row).
  typedef struct packed {
    logic            slot_odd;
    logic            valid;                   // the slot rebuilds an output row
    logic [7:0]      width_code;
    logic [4:0]      match;                   // row of the same stripe as the output row
    logic [1:0]      centre_row;
    logic            row_odd;
    logic [4:0][1:0] row_phase;
    logic [1:0]      column_phase;
    logic [1:0]      color_even;
    logic [1:0]      color_odd;
    logic [2:0]      guide_shift;
    logic [2:0]      chroma_shift;
    logic            stripe_end;
    logic            cut;
    logic [7:0]      unexpected;
  } guided_slot_t;

  // COLORS
  localparam logic [1:0] COLOR_R = 2'd0;
  localparam logic [1:0] COLOR_G = 2'd1;
  localparam logic [1:0] COLOR_B = 2'd2;
  // No module codes a white output, so COLOR_W only completes the set.
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [1:0] COLOR_W = 2'd3;
  /* verilator lint_on UNUSEDPARAM */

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

  // RECIPROCAL SEED, floor(2^23 / (2064 + 32 i))
  function automatic logic [11:0] reciprocal_seed(input logic [5:0] index);
    case (index)
      6'd0: reciprocal_seed = 12'd4064;
      6'd1: reciprocal_seed = 12'd4002;
      6'd2: reciprocal_seed = 12'd3942;
      6'd3: reciprocal_seed = 12'd3883;
      6'd4: reciprocal_seed = 12'd3826;
      6'd5: reciprocal_seed = 12'd3771;
      6'd6: reciprocal_seed = 12'd3718;
      6'd7: reciprocal_seed = 12'd3666;
      6'd8: reciprocal_seed = 12'd3615;
      6'd9: reciprocal_seed = 12'd3566;
      6'd10: reciprocal_seed = 12'd3518;
      6'd11: reciprocal_seed = 12'd3472;
      6'd12: reciprocal_seed = 12'd3426;
      6'd13: reciprocal_seed = 12'd3382;
      6'd14: reciprocal_seed = 12'd3339;
      6'd15: reciprocal_seed = 12'd3297;
      6'd16: reciprocal_seed = 12'd3256;
      6'd17: reciprocal_seed = 12'd3216;
      6'd18: reciprocal_seed = 12'd3177;
      6'd19: reciprocal_seed = 12'd3139;
      6'd20: reciprocal_seed = 12'd3102;
      6'd21: reciprocal_seed = 12'd3066;
      6'd22: reciprocal_seed = 12'd3030;
      6'd23: reciprocal_seed = 12'd2995;
      6'd24: reciprocal_seed = 12'd2962;
      6'd25: reciprocal_seed = 12'd2928;
      6'd26: reciprocal_seed = 12'd2896;
      6'd27: reciprocal_seed = 12'd2864;
      6'd28: reciprocal_seed = 12'd2833;
      6'd29: reciprocal_seed = 12'd2803;
      6'd30: reciprocal_seed = 12'd2774;
      6'd31: reciprocal_seed = 12'd2744;
      6'd32: reciprocal_seed = 12'd2716;
      6'd33: reciprocal_seed = 12'd2688;
      6'd34: reciprocal_seed = 12'd2661;
      6'd35: reciprocal_seed = 12'd2634;
      6'd36: reciprocal_seed = 12'd2608;
      6'd37: reciprocal_seed = 12'd2582;
      6'd38: reciprocal_seed = 12'd2557;
      6'd39: reciprocal_seed = 12'd2532;
      6'd40: reciprocal_seed = 12'd2508;
      6'd41: reciprocal_seed = 12'd2484;
      6'd42: reciprocal_seed = 12'd2461;
      6'd43: reciprocal_seed = 12'd2438;
      6'd44: reciprocal_seed = 12'd2416;
      6'd45: reciprocal_seed = 12'd2394;
      6'd46: reciprocal_seed = 12'd2372;
      6'd47: reciprocal_seed = 12'd2351;
      6'd48: reciprocal_seed = 12'd2330;
      6'd49: reciprocal_seed = 12'd2309;
      6'd50: reciprocal_seed = 12'd2289;
      6'd51: reciprocal_seed = 12'd2269;
      6'd52: reciprocal_seed = 12'd2250;
      6'd53: reciprocal_seed = 12'd2231;
      6'd54: reciprocal_seed = 12'd2212;
      6'd55: reciprocal_seed = 12'd2193;
      6'd56: reciprocal_seed = 12'd2175;
      6'd57: reciprocal_seed = 12'd2157;
      6'd58: reciprocal_seed = 12'd2139;
      6'd59: reciprocal_seed = 12'd2122;
      6'd60: reciprocal_seed = 12'd2105;
      6'd61: reciprocal_seed = 12'd2088;
      6'd62: reciprocal_seed = 12'd2072;
      6'd63: reciprocal_seed = 12'd2056;
    endcase
  endfunction

endpackage
