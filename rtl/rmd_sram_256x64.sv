// Single-port 256x64 SRAM wrapper.
module rmd_sram_256x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data    // valid in the cycle after a read only
);

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (read | write),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
