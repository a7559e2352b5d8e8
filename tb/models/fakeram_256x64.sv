module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= unread_value();
    end
  end

  // Output after a cycle without a read
  // Four-state simulators see X. A two-state simulator gets random bits
  // instead of zeros, so that a late capture of the read data shows up as
  // wrong pixels rather than passing by chance.
  function automatic logic [63:0] unread_value();
    logic [63:0] value;
    value = 'x;
    if (!$isunknown(value))
      value = {$urandom(), $urandom()};
    return value;
  endfunction

endmodule
