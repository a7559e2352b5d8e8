// Depth of the signature queue by k-induction, with ghost descriptors and strengthening lemmas.
module signature_induction
  import rmd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        out_ready
);

  hoodoo_rmd u_block (
    .clk, .rst_n, .in_valid, .in_ready(), .in_data, .out_valid(), .out_ready, .out_data(),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // START
  // As in the bounded harness, the block starts with the reset at the logic and rst_n low for
  // two more cycles.
  logic [2:0] start_q = '0;

  always_ff @(posedge clk)
    if (start_q != 3'd4)
      start_q <= start_q + 3'd1;

  always_comb begin
    assert (start_q <= 3'd4);
    if (start_q == 3'd0)
      assume (u_block.u_reset_sync.first_q && u_block.u_reset_sync.second_q && u_block.reset_q);
    if (start_q < 3'd2)
      assume (!rst_n);
  end

  // GHOST DESCRIPTORS
  // pending_q[i] is set while the stripe whose last row sits in descriptor i still waits for its
  // status word. The decoder keeps six descriptors, and entries 6 and 7 extend the pipe.
  localparam int GHOSTS = 8;

  logic               reset;
  logic               start;
  logic               close;
  logic               pushed;
  logic [GHOSTS-1:0]  pending_q;
  logic [GHOSTS-1:0]  shifted;
  logic [GHOSTS-1:0]  pending;
  logic [3:0]         pending_count;

  assign reset = u_block.reset_q;
  assign start = u_block.u_decoder.start;
  assign close = u_block.u_decoder.close;
  assign pushed = u_block.u_decoder.status_pushed;

  // A status word always belongs to the oldest pending stripe, the highest set entry.
  always_comb begin
    logic found;
    shifted = start ? {pending_q[GHOSTS-2:0], 1'b0} : pending_q;
    pending = shifted;
    found = 1'b0;
    for (int i = GHOSTS - 1; i >= 0; i--)
      if (pushed && !found && shifted[i]) begin
        pending[i] = 1'b0;
        found = 1'b1;
      end
    if (close)
      pending[0] = 1'b1;
  end

  always_ff @(posedge clk)
    if (reset)
      pending_q <= '0;
    else
      pending_q <= pending;

  always_comb begin
    pending_count = '0;
    for (int i = 0; i < GHOSTS; i++)
      pending_count = pending_count + 4'(pending_q[i]);
  end

`ifdef BACK_END
  // BACK END
  // Markers written into the combined rows' slot queue less status words pushed. A status word
  // must always have a marker in flight.
  logic       marker_write;
  logic [3:0] in_flight_q;

  assign marker_write = u_block.u_combined_rows.advance & u_block.u_combined_rows.slot_start
                      & u_block.u_combined_rows.guided_slot.valid & u_block.u_combined_rows.guided_slot.stripe_end;

  always_ff @(posedge clk)
    if (reset)
      in_flight_q <= '0;
    else
      in_flight_q <= in_flight_q + 4'(marker_write) - 4'(pushed);

  always_comb
    if (start_q != 3'd0 && !reset) begin
      assert (!(pushed && in_flight_q == 4'd0));
      assert (in_flight_q <= 4'd12);
    end
`else
  // MARKERS IN FLIGHT
  // A stripe's end travels as a marker: in the decoder until its last row's slot is written into
  // the slot queue, then in the queue, the stream slot, the centre stages, the guided stages
  // (counted on the odd pixel) and the packer's pending status flag.
  logic [2:0] queue_fill_q;
  logic       queue_write;
  logic       queue_read;
  logic [5:0] in_decoder;
  logic [5:0] in_queue;
  logic [5:0] in_stream;
  logic [5:0] in_centre;
  logic [5:0] in_guided;
  logic [5:0] in_packer;
  logic [5:0] markers;

  assign queue_write = u_block.u_combined_rows.advance & u_block.u_combined_rows.slot_start;
  assign queue_read = u_block.u_combined_rows.stream_load;

  always_ff @(posedge clk)
    if (reset)
      queue_fill_q <= '0;
    else
      queue_fill_q <= queue_fill_q + 3'(queue_write) - 3'(queue_read);

  always_comb begin
    in_decoder = 6'(pending_q[0]) + 6'(pending_q[1]) + 6'(pending_q[2])
               + 6'(pending_q[3] & u_block.u_decoder.slot_active_q & (u_block.u_decoder.beat_q == 10'd0));

    in_queue = '0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < queue_fill_q) begin
        logic [1:0] entry;
        entry = u_block.u_combined_rows.queue_read_q + 2'(i);
        in_queue = in_queue + 6'(u_block.u_combined_rows.queue[entry].valid & u_block.u_combined_rows.queue[entry].stripe_end);
      end

    in_stream = 6'(u_block.u_combined_rows.stream_slot_q.valid & u_block.u_combined_rows.stream_slot_q.stripe_end
                   & (u_block.u_combined_rows.stream_beat_q <= {1'b0, u_block.u_combined_rows.stream_slot_q.width_code, 1'b0} + 10'd5));

    in_centre = '0;
    for (int s = 0; s < 4; s++)
      in_centre = in_centre + 6'(u_block.u_combined_rows.valid_q[s] & u_block.u_combined_rows.centre_field[s][1]);

    in_guided = 6'((|u_block.u_guided.taken_q) & u_block.u_guided.u_tag.data_q[0][1]);
    for (int s = 1; s < GUIDED_LATENCY; s++)
      in_guided = in_guided + 6'(u_block.u_guided.valid_q[s] & u_block.u_guided.u_odd.data_q[s - 1] & u_block.u_guided.u_tag.data_q[s][1]);

    in_packer = 6'(u_block.u_packer.status_pending_q);
    markers = in_decoder + in_queue + in_stream + in_centre + in_guided + in_packer;
  end

  // FRONT TOKENS
  // Each token in the stream's delay line carries the front's beat, phase and slot state of its advance.
  localparam int DEPTH = WHITE_LATENCY + (HALF_RATE ? 2 : 3);

  logic [DEPTH-1:0][9:0] token_beat_q;
  logic [DEPTH-1:0]      token_phase_q;
  logic [DEPTH-1:0]      token_active_q;

  always_ff @(posedge clk)
    if (u_block.u_decoder.flow_q) begin
      token_beat_q <= {token_beat_q[DEPTH-2:0], u_block.u_decoder.beat_q};
      token_phase_q <= {token_phase_q[DEPTH-2:0], u_block.u_decoder.phase_q};
      token_active_q <= {token_active_q[DEPTH-2:0], u_block.u_decoder.slot_active_q};
    end

  // The stream's beat count follows the front's beat of the last token that reached it.
  logic [9:0] last_beat_q;
  logic       last_phase_q;
  logic       last_active_q;

  always_ff @(posedge clk)
    if (reset) begin
      last_beat_q <= '0;
      last_phase_q <= 1'b0;
      last_active_q <= 1'b0;
    end else if (u_block.u_decoder.stream_advance) begin
      last_beat_q <= token_beat_q[DEPTH-1];
      last_phase_q <= token_phase_q[DEPTH-1];
      last_active_q <= token_active_q[DEPTH-1];
    end

  // Every slot written into the queue has its start token in flight until the stream reads it.
  logic [4:0] starts_in_flight;

  always_comb begin
    starts_in_flight = 5'(u_block.u_decoder.slot_started_q);
    for (int j = 0; j < DEPTH; j++)
      starts_in_flight = starts_in_flight + 5'(u_block.u_decoder.token_start_q[j]);
  end

  // Consecutive advances, from the last token that the stream took through the delay line to the
  // front, step the beat on the first phase, or the front has started a slot since.
  logic chain_broken;

  always_comb begin
    logic [9:0] beat;
    logic       phase;
    logic       active;
    beat = last_beat_q;
    phase = last_phase_q;
    active = last_active_q;
    chain_broken = 1'b0;
    for (int j = DEPTH - 1; j >= -1; j--) begin
      logic [9:0] next_beat;
      logic       next_active;
      logic       valid;
      valid = (j < 0) || u_block.u_decoder.token_q[j < 0 ? 0 : j];
      next_beat = (j < 0) ? u_block.u_decoder.beat_q : token_beat_q[j < 0 ? 0 : j];
      next_active = (j < 0) ? u_block.u_decoder.slot_active_q : token_active_q[j < 0 ? 0 : j];
      if (valid) begin
        if (!(next_beat == beat + 10'(active & ~phase) || (next_beat == 10'd0 && next_active)))
          chain_broken = 1'b1;
        beat = next_beat;
        phase = (j < 0) ? phase : token_phase_q[j < 0 ? 0 : j];
        active = next_active;
      end
    end
  end

  // Descriptor i holds the last row of its stripe.
  logic [5:1] row_end;

  always_comb
    for (int i = 1; i < 6; i++)
      row_end[i] = u_block.u_decoder.d_valid_q[i]
                 && !(u_block.u_decoder.d_valid_q[i - 1] && u_block.u_decoder.d_tag_q[i - 1] == u_block.u_decoder.d_tag_q[i]);

  // LEMMAS
  // Count: outstanding_q equals the pending ghost entries, and each pending stripe has exactly one
  // marker in the pipe. Push by d[7]: a pending stripe never leaves descriptor 6. Close gap: no
  // stripe closes while the stripe in descriptor 6 is pending. The rest tie the decoder, the
  // token line and the stream's beat together.
  always_comb
    if (start_q != 3'd0) begin
      assert (!u_block.u_decoder.header_pending_q || !u_block.u_decoder.stripe_open_q);
      assert (!u_block.u_decoder.row_open_q || u_block.u_decoder.stripe_open_q);
      assert (!u_block.u_decoder.fill_q || u_block.u_decoder.row_open_q);
      assert (u_block.u_decoder.outstanding_q == pending_count);
      assert (markers == 6'(pending_count));
      assert (queue_fill_q <= 3'd4);
      assert (5'(queue_fill_q) == starts_in_flight);
      assert ((u_block.u_decoder.token_start_q & ~u_block.u_decoder.token_q) == '0);
      assert (queue_fill_q[1:0] == u_block.u_combined_rows.queue_write_q - u_block.u_combined_rows.queue_read_q);
      assert (u_block.u_decoder.end_q <= 10'd515);
      if (u_block.u_decoder.slot_active_q)
        assert (u_block.u_decoder.beat_q <= u_block.u_decoder.end_q && u_block.u_decoder.end_q >= 10'd3);
      else
        assert (u_block.u_decoder.beat_q == u_block.u_decoder.end_q + 10'd1
                || (u_block.u_decoder.beat_q == 10'd0 && u_block.u_decoder.end_q == 10'd0));
      assert (!u_block.u_decoder.stripe_open_q || u_block.u_decoder.d_valid_q[0]);
      assert (!u_block.u_decoder.d_valid_q[0] || u_block.u_decoder.d_tag_q[0] == u_block.u_decoder.tag_q);
      assert (pending_q[0] == (u_block.u_decoder.d_valid_q[0] && !u_block.u_decoder.stripe_open_q));
      for (int i = 1; i < 3; i++)
        assert (pending_q[i] == row_end[i]);
      assert (!pending_q[3] || row_end[3]);
      if (u_block.u_decoder.slot_active_q && u_block.u_decoder.beat_q == 10'd0)
        assert (pending_q[3] == row_end[3]);
      assert (!u_block.u_decoder.advance_q || u_block.u_decoder.flow_q);
      for (int j = 0; j < DEPTH; j++)
        if (u_block.u_decoder.token_q[j]) begin
          assert (u_block.u_decoder.token_start_q[j] == (token_active_q[j] && token_beat_q[j] == 10'd1 && token_phase_q[j]));
        end
      assert (u_block.u_decoder.phase_q == (u_block.u_decoder.stream_phase_q ^ (^u_block.u_decoder.token_q)));
      for (int j = 0; j < DEPTH; j++)
        if (u_block.u_decoder.token_q[j])
          assert (token_phase_q[j] == (u_block.u_decoder.stream_phase_q ^ (^(u_block.u_decoder.token_q >> (j + 1)))));
      if (last_active_q && last_beat_q != 10'd0)
        assert (u_block.u_combined_rows.stream_beat_q == last_beat_q + 10'd2);
      else
        assert (u_block.u_combined_rows.stream_beat_q >= last_beat_q + 10'd2);
      assert (!chain_broken);
      assert (!u_block.u_decoder.row_open_q || u_block.u_decoder.slot_active_q);
      assert (in_centre + in_stream <= 6'd1);
      for (int j = 0; j < DEPTH; j++)
        if (u_block.u_decoder.token_q[j])
          assert (token_beat_q[j] <= 10'd516);
      assert (last_beat_q <= 10'd516);
      assert (!(u_block.u_decoder.stripe_open_q && pending_q[0]));
`ifndef COUNT_ONLY
      assert (!pending_q[7]);
      assert (!(pending_q[6] && pending_q[0]));
`endif
    end

  // Transitions, which the reset overrides.
  always_comb
    if (start_q != 3'd0 && !reset) begin
      if (queue_write)
        assert ((u_block.u_combined_rows.guided_slot.valid & u_block.u_combined_rows.guided_slot.stripe_end) == pending_q[3]);
      assert (!(pushed && pending_count == 4'd0));
`ifndef COUNT_ONLY
      assert (!(pending_q[6] && start));
      assert (!(pending_q[6] && close));
`endif
    end

  // CLAIM
`ifdef LOWER_BOUND
  localparam int BOUND = (HALF_RATE ? 6 : 8) - 1;
`else
  localparam int BOUND = HALF_RATE ? 6 : 8;
`endif

`ifndef COUNT_ONLY
  always_comb
    if (start_q != 3'd0)
      assert (u_block.u_decoder.outstanding_q <= 4'(BOUND));
`endif
`endif

endmodule
