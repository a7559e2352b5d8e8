// Single-port 256x64 SRAM wrapper, clocked only in its access cycles.
module rmd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data    // valid in the cycle after a read only
);

  logic access;
  logic macro_clock;

  assign access = read | write;

  // The macro charges its clock energy on every clock edge, whatever ce_in is
  rmd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clock),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
