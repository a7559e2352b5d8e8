package sram_access_pkg;

  localparam int MACROS = 8;
  localparam int RAW0 = 0;
  localparam int RAW1 = 1;
  localparam int NT0  = 2;
  localparam int NT1  = 3;
  localparam int C0   = 4;

  localparam string NAMES [MACROS] = '{"RAW0", "RAW1", "NT0", "NT1", "C0", "C1", "C2", "C3"};

  int unsigned reads     [MACROS] = '{default: 0};
  int unsigned writes    [MACROS] = '{default: 0};
  int          instances [MACROS] = '{default: 0};
  int          unmatched = 0;
  string       unmatched_path = "";

  function automatic int find(input string text, input string part, input int from);
    for (int i = from; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // The unit name and the macro number after it are kept in a flattened netlist, whatever
  // escapes or prefixes the flattening adds to the rest of the path.
  function automatic int macro_key(input string path);
    string units [3] = '{"raw_lines", "noise_table", "combined_rows"};
    int    first [3] = '{RAW0, NT0, C0};
    int    count [3] = '{2, 2, 4};
    int    at;
    int    number;
    for (int u = 0; u < 3; u++) begin
      at = find(path, units[u], 0);
      if (at < 0)
        continue;
      at = find(path, "ram", at + units[u].len());
      if (at < 0 || at + 3 >= path.len())
        return -1;
      number = int'(path[at + 3]) - int'("0");
      return (number >= 0 && number < count[u]) ? first[u] + number : -1;
    end
    return -1;
  endfunction

  function automatic int register(input string path);
    int key = macro_key(path);
    if (key < 0) begin
      unmatched++;
      unmatched_path = path;
    end else begin
      instances[key]++;
    end
    return key;
  endfunction

  function automatic void clear();
    reads = '{default: 0};
    writes = '{default: 0};
  endfunction

endpackage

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

  // ACCESS COUNTS
  int key;

  initial key = sram_access_pkg::register($sformatf("%m"));

  always @(posedge clk) begin
    if (key >= 0 && ce_in === 1'b1) begin
      if (we_in === 1'b1)
        sram_access_pkg::writes[key]++;
      else if (we_in === 1'b0)
        sram_access_pkg::reads[key]++;
    end
  end

endmodule
