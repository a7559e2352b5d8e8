module hoodoo_rmd(clk, in_valid);
  input clk;
  input in_valid;
  fakeram_256x64 \u_raw_lines.u_ram0.u_macro  ();
  fakeram_256x64 \u_raw_lines.u_ram1.u_macro  ();
  fakeram_256x64 \u_noise_table.u_ram0.u_macro  ();
  fakeram_256x64 \u_noise_table.u_ram1.u_macro  ();
  fakeram_256x64 \u_combined_rows.u_ram0.u_macro  ();
  fakeram_256x64 \u_combined_rows.u_ram1.u_macro  ();
  fakeram_256x64 \u_combined_rows.u_ram2.u_macro  ();
  fakeram_256x64 \u_combined_rows.u_ram3.u_macro  ();
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.first_q  (.CLK(clk), .D(in_valid));
  DFFHQNx1_ASAP7_75t_L \u_white.window_q  (.CLK(clk));
endmodule
