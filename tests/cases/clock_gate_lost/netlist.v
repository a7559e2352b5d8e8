module hoodoo_rmd (clk, rst_n, in_valid, in_ready, in_data, out_valid, out_ready, out_data, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input in_valid;
 output in_ready;
 input [31:0] in_data;
 output out_valid;
 input out_ready;
 output [31:0] out_data;
 input scan_en;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire stage_clock;
 wire stage_clock_buffered;

 ICGx1_ASAP7_75t_L u_stage_gate (.CLK(clk), .ENA(in_valid), .SE(scan_en), .GCLK(stage_clock));
 BUFx2_ASAP7_75t_L clock_buffer (.A(stage_clock), .Y(stage_clock_buffered));
 SDFHx1_ASAP7_75t_L stage_q_0 (.CLK(stage_clock_buffered), .D(in_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(out_data[0]));
 SDFHx1_ASAP7_75t_L stage_q_1 (.CLK(stage_clock_buffered), .D(in_data[1]), .SE(scan_en), .SI(scan_in[1]), .QN(out_data[1]));
 SDFHx1_ASAP7_75t_L stage_q_2 (.CLK(stage_clock_buffered), .D(in_data[2]), .SE(scan_en), .SI(scan_in[2]), .QN(out_data[2]));
 SDFHx1_ASAP7_75t_L stage_q_3 (.CLK(stage_clock_buffered), .D(in_data[3]), .SE(scan_en), .SI(scan_in[3]), .QN(out_data[3]));
 SDFHx1_ASAP7_75t_L stage_q_4 (.CLK(stage_clock_buffered), .D(in_data[4]), .SE(scan_en), .SI(scan_in[4]), .QN(out_data[4]));
 SDFHx1_ASAP7_75t_L stage_q_5 (.CLK(stage_clock_buffered), .D(in_data[5]), .SE(scan_en), .SI(scan_in[5]), .QN(out_data[5]));
 SDFHx1_ASAP7_75t_L stage_q_6 (.CLK(stage_clock_buffered), .D(in_data[6]), .SE(scan_en), .SI(scan_in[6]), .QN(out_data[6]));
 SDFHx1_ASAP7_75t_L lost_q_7 (.CLK(clk), .D(in_data[7]), .SE(scan_en), .SI(scan_in[7]), .QN(out_data[7]));
 SDFHx1_ASAP7_75t_L lost_q_8 (.CLK(clk), .D(in_data[8]), .SE(scan_en), .SI(scan_in[8]), .QN(out_data[8]));
 SDFHx1_ASAP7_75t_L lost_q_9 (.CLK(clk), .D(in_data[9]), .SE(scan_en), .SI(scan_in[9]), .QN(out_data[9]));
endmodule
