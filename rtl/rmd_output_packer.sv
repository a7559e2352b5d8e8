// Output words, status words, the output FIFO and the output register.
module rmd_output_packer
  import rmd_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,           // logic reset, the delayed copy
  input  logic                       port_reset,      // either copy, for out_valid
  input  logic                       scan_en,
  input  logic                       advance,

  // GUIDED LANES
  input  logic                       guided_valid,
  input  logic                       guided_odd,       // odd pixel of the pair, at one pixel a cycle
  input  logic [23:0]                guided_pixels,
  input  logic [GUIDED_TAG_BITS-1:0] guided_tag,       // {unexpected, cut, stripe end, row end}

  // PIPELINE
  output logic                       almost_full,
  output logic                       status_pushed,

  // OUTPUT STREAM
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [31:0]                out_data
);

  // The FIFO holds the words in flight after its almost-full flag rises: the flag is registered
  // and the advance register follows it a cycle later, so one more word can come.
  localparam int DEPTH = 4;
  localparam int FULL_MARK = 3;
  localparam int BACKLOG_MARK = HALF_RATE ? 1 : 2;    // words held after the pop beyond the steady flow

  logic        out_valid_q;
  logic [28:0] out_word_q;
  logic        out_clock;

  // PAIR
  // At one pixel a cycle the even pixel waits here for the odd one, which comes in the next cycle.
  logic        word_valid;
  logic [23:0] word_pixels;

  if (HALF_RATE) begin : g_join
    logic        even_clock;
    logic [11:0] even_q;

    rmd_clock_gate u_even_gate (
      .clk        (clk),
      .enable     (advance & guided_valid & ~guided_odd),
      .test_enable(scan_en),
      .gated_clk  (even_clock)
    );

    always_ff @(posedge even_clock)
      even_q <= guided_pixels[11:0];

    assign word_valid = guided_valid & guided_odd;
    assign word_pixels = {guided_pixels[11:0], even_q};
  end else begin : g_pair
    assign word_valid = guided_valid;
    assign word_pixels = guided_pixels;
  end

  // WORDS
  // A status word follows the stripe's last pixel word in the next cycle, which never carries a pixel word.
  logic        pixel_push;
  logic        status_push;
  logic        push;
  logic        bypass;
  logic        fifo_push;
  logic        status_pending_q;
  logic [11:0] rows_q;
  logic        status_clock;
  logic [20:0] status_q;                      // {rows, cut, unexpected}
  logic [28:0] word;                           // {status kind, bits 27:0}

  assign pixel_push = advance & word_valid;
  assign status_push = advance & status_pending_q;
  assign push = pixel_push | status_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_pending_q <= 1'b0;
      rows_q <= '0;
    end else if (advance) begin
      status_pending_q <= word_valid & guided_tag[1];
      if (word_valid & guided_tag[1])
        rows_q <= '0;
      else if (word_valid & guided_tag[0])
        rows_q <= rows_q + 12'd1;
    end
  end

  rmd_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (pixel_push & guided_tag[1]),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  always_ff @(posedge status_clock)
    status_q <= {rows_q + 12'd1, guided_tag[2], guided_tag[10:3]};

  assign word = status_push ? {1'b1, status_q[20:9], status_q[8], 7'd0, status_q[7:0]}
                            : {1'b0, 2'd0, guided_tag[1:0], word_pixels};
  assign status_pushed = status_push;

  // FIFO
  // At one pixel a cycle a word that finds the FIFO and the output register empty goes straight
  // to the output register. At either rate the FIFO drains no faster than the pipeline fills it,
  // so the almost-full flag also rises on a backlog: any word left after the cycle's pop at one
  // pixel a cycle, and more than the one word in flight at two. A backlog left by an output stall
  // would otherwise delay every later pixel word until the row ends. A status word at the tail is
  // let through while out_ready is high, because no pixel word follows it before the FIFO is empty
  // again, but not during a stall, which would queue the next stripe's words behind it.
  logic [DEPTH-1:0][28:0] fifo;
  logic [2:0]             write_q;
  logic [2:0]             read_q;
  logic                   almost_full_q;
  logic                   tail_status_q;
  logic                   tail_status;
  logic                   empty;
  logic                   load;
  logic [2:0]             count;

  assign empty = write_q == read_q;
  assign count = write_q - read_q;
  assign bypass = HALF_RATE & push & empty & ~out_valid_q;
  assign fifo_push = push & ~bypass;
  assign tail_status = fifo_push ? ~pixel_push : tail_status_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [28:0] word_q;

    rmd_clock_gate u_gate (
      .clk        (clk),
      .enable     (fifo_push & (write_q[1:0] == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock)
      word_q <= word;

    assign fifo[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= '0;
      almost_full_q <= 1'b0;
      tail_status_q <= 1'b0;
    end else begin
      write_q <= write_q + 3'(fifo_push);
      almost_full_q <= ((count + 3'(fifo_push)) >= 3'(FULL_MARK))
                     | (((count + 3'(fifo_push) - 3'(load)) >= 3'(BACKLOG_MARK)) & ~(tail_status & out_ready));
      tail_status_q <= tail_status;
    end
  end

  assign almost_full = almost_full_q;

  // OUTPUT REGISTER
  // out_ready reaches the load of the output register and the FIFO pop through one gate. At one
  // pixel a cycle the register loads only when empty, so a word leaves at most every other cycle.

  assign load = ~empty & (~out_valid_q | (~HALF_RATE & out_ready));

  always_ff @(posedge clk) begin
    if (reset)
      read_q <= '0;
    else
      read_q <= read_q + 3'(load);
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      out_valid_q <= 1'b0;
    else if (HALF_RATE & out_valid_q)
      out_valid_q <= ~out_ready;
    else if (out_ready | ~out_valid_q)
      out_valid_q <= ~empty | bypass;
  end

  rmd_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load | bypass),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock)
    out_word_q <= bypass ? word : fifo[read_q[1:0]];

  assign out_valid = out_valid_q;
  assign out_data = {1'b0, out_word_q[28], 2'd0, out_word_q[27:0]};

endmodule
