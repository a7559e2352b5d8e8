`ifdef CHROMA_SHIFT
`define ACTIVE active_chroma_shift_q
`define PENDING pending_chroma_shift_q
`define DESCRIPTOR d_chroma_shift_q
`else
`define ACTIVE active_cfa_q
`define PENDING pending_cfa_q
`define DESCRIPTOR d_cfa_q
`endif

module slots_proof
  import rmd_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      in_valid,
  input logic [31:0]               in_data,
  input logic                      almost_full,
  input logic                      status_pushed,
  input logic                      white_valid,
  input logic [31:0]               white_pair,
  input logic [WHITE_TAG_BITS-1:0] white_tag
);

  logic [1023:0] gold_observed;
  logic [1023:0] gate_observed;

  slots_top gold (.clk, .rst_n, .in_valid, .in_data, .almost_full, .status_pushed, .white_valid, .white_pair,
                  .white_tag, .observed(gold_observed));
  slots_top_mutant gate (.clk, .rst_n, .in_valid, .in_data, .almost_full, .status_pushed, .white_valid,
                         .white_pair, .white_tag, .observed(gate_observed));

  // START
  // Both copies start from the same state, in which the reset has reached the logic, and rst_n
  // stays low for two more cycles, so that the logic sees four cycles of reset.
  logic [2:0] start_q = '0;
  logic       settled;

  always_ff @(posedge clk)
    if (start_q != 3'd4)
      start_q <= start_q + 3'd1;

  assign settled = start_q != 3'd0;

  always_comb begin
    assert (start_q <= 3'd4);
    if (start_q == 3'd0)
      assume (gold.u_reset_sync.first_q && gold.u_reset_sync.second_q && gold.reset_q);
    if (start_q < 3'd2)
      assume (!rst_n);
  end

  // CLAIM
  always_comb
    assert (gold_observed == gate_observed);

  // SRAM PINS
  always_comb begin
    assert (gold.u_combined_rows.u_ram0.read == gate.u_combined_rows.u_ram0.read);
    assert (gold.u_combined_rows.u_ram0.write == gate.u_combined_rows.u_ram0.write);
    assert (gold.u_combined_rows.u_ram0.address == gate.u_combined_rows.u_ram0.address);
    assert (gold.u_combined_rows.u_ram0.write_data == gate.u_combined_rows.u_ram0.write_data);
    assert (gold.u_combined_rows.u_ram1.read == gate.u_combined_rows.u_ram1.read);
    assert (gold.u_combined_rows.u_ram1.write == gate.u_combined_rows.u_ram1.write);
    assert (gold.u_combined_rows.u_ram1.address == gate.u_combined_rows.u_ram1.address);
    assert (gold.u_combined_rows.u_ram1.write_data == gate.u_combined_rows.u_ram1.write_data);
    assert (gold.u_combined_rows.u_ram2.read == gate.u_combined_rows.u_ram2.read);
    assert (gold.u_combined_rows.u_ram2.write == gate.u_combined_rows.u_ram2.write);
    assert (gold.u_combined_rows.u_ram2.address == gate.u_combined_rows.u_ram2.address);
    assert (gold.u_combined_rows.u_ram2.write_data == gate.u_combined_rows.u_ram2.write_data);
    assert (gold.u_combined_rows.u_ram3.read == gate.u_combined_rows.u_ram3.read);
    assert (gold.u_combined_rows.u_ram3.write == gate.u_combined_rows.u_ram3.write);
    assert (gold.u_combined_rows.u_ram3.address == gate.u_combined_rows.u_ram3.address);
    assert (gold.u_combined_rows.u_ram3.write_data == gate.u_combined_rows.u_ram3.write_data);
  end

  // SKID
  // At one pixel a cycle the skid holds one word at most, and takes none while it holds one.
  always_comb if (settled) begin
    assert (!(gold.u_decoder.in_ready_q && gold.u_decoder.skid_valid_q != 2'b00));
    assert (gold.u_decoder.skid_valid_q != 2'b11);
  end

  // ACTIVE REGISTER
  // The pending copy cannot change while a header waits or a stripe is open, and both copies
  // then hold it as the active one.
  always_comb
    if (settled && (gold.u_decoder.stripe_open_q || gold.u_decoder.header_pending_q)) begin
      assert (gold.u_decoder.`ACTIVE == gold.u_decoder.`PENDING);
      assert (gate.u_decoder.`ACTIVE == gold.u_decoder.`PENDING);
    end

  always_comb
    for (int i = 0; i < 4; i++)
      if (settled && gold.u_decoder.d_valid_q[i])
        assert (gold.u_decoder.`DESCRIPTOR[i] == gate.u_decoder.`DESCRIPTOR[i]);

  // A slot that rebuilds no row may carry another value.
  function automatic guided_slot_t settings_free(input guided_slot_t slot);
    settings_free = slot;
`ifdef CHROMA_SHIFT
    settings_free.chroma_shift = '0;
`else
    settings_free.row_phase = '0;
    settings_free.column_phase = '0;
`endif
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assert (settings_free(gold.u_combined_rows.queue[i]) == settings_free(gate.u_combined_rows.queue[i]));
      if (settled && gold.u_combined_rows.queue[i].valid)
        assert (gold.u_combined_rows.queue[i] == gate.u_combined_rows.queue[i]);
    end
    assert (settings_free(gold.u_combined_rows.stream_slot_q) == settings_free(gate.u_combined_rows.stream_slot_q));
    if (settled && gold.u_combined_rows.stream_slot_q.valid)
      assert (gold.u_combined_rows.stream_slot_q == gate.u_combined_rows.stream_slot_q);
  end

endmodule
