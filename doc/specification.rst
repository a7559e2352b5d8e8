Hoodoo-RMD specification
========================

Hoodoo-RMD is the RGBW remosaic and denoise engine of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as pixel pairs, filters the white samples, rebuilds a Bayer mosaic guided by the filtered white and sends it on as pixel pairs, at one pixel a cycle. It is one flat ASAP7 block, ``hoodoo_rmd``, with one clock (``clk``, 889 ps at SS, 0.63 V, 100 C) and eight 256x64 SRAMs. The ports and stream words are in the interface note.

Function
--------

Coordinates
~~~~~~~~~~~

Pixels are addressed by their row *y* and column *x* inside the stripe, both from 0. A sample is inside the stripe when 0 <= *x* < *W* and 0 <= *y* < *H'*, where *H'* is the number of rows the stripe actually received (*H*, or fewer when it was cut). Samples outside the stripe take no part in any sum.

RGBW pattern
~~~~~~~~~~~~

The sensor pattern is

::

    W G W R
    G W R W
    W B W G
    B W G W

and the color at (*y*, *x*) is ``P[(y + a) mod 4][(x + b) mod 4]``, where ``cfa_phase`` = *v* gives *a* = *v*\[1:0] and *b* = 2 *v*\[2] + *v*\[0]. The phases keep white where *y* + *x* is even. Each pixel pair (columns 2*p* and 2*p* + 1) therefore holds one white sample, at column 2*p* + (*y* mod 2).

Bayer pattern
~~~~~~~~~~~~~

The output color at (*y*, *x*) is ``Q[(y + c) mod 2][(x + d) mod 2]`` with ``Q = [[R, G], [G, B]]``, where ``bayer_phase`` = *u* gives *c* = *u*\[1] and *d* = *u*\[0].

Kernel and reciprocal tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Range weights come from a 32-entry kernel table, K\[*u*] = floor(255 exp(-*u*\ :sup:`2`/128) + 0.5):

::

    u  0..15:  255 253 247 238 225 210 192 174 155 135 117  99  83  68  55  44
    u 16..31:   35  27  20  15  11   8   6   4   3   2   1   1   1   0   0   0

A kernel index is formed from a 12-bit magnitude *m*, a 16-bit inverse sigma *s* and a 3-bit shift *t* as

    *u* = min(31, (*m* *s*) >> (10 + *t*)),

so one step of *u* is an eighth of a sigma when *s* = 8192/sigma and *t* = 0, and each step of *t* halves the index.

Each normalisation divides by a positive sum *S* of at most 12 bits through a reciprocal with one Newton step, and is defined as follows. Let *k* = floor(log2 *S*) and *S*\ :sub:`n` = *S* << (11 - *k*), so that 2048 <= *S*\ :sub:`n` <= 4095. Then

- *R*\ :sub:`0` = T\[(*S*\ :sub:`n` >> 5) mod 64], with T\[*i*] = floor(2\ :sup:`23` / (2064 + 32 *i*)),
- *e* = 2\ :sup:`24` - *S*\ :sub:`n` *R*\ :sub:`0` (24 bits, always positive),
- *R*\ :sub:`1` = (*R*\ :sub:`0` *e*) >> 19 (at most 17 bits),

and the quotient of a signed numerator *N* with *f* fraction bits, rounded half up, is

    div(*N*, *S*, *f*) = (*N* *R*\ :sub:`1` + 2\ :sup:`15 + k - f`) >> (16 + *k* - *f*),

with an arithmetic shift. The result differs from the exact rounded quotient by a few units of its last place at most, and the model and the RTL agree on it bit for bit.

White denoise
~~~~~~~~~~~~~

Each white sample of a row is filtered with its six nearest white neighbors: (*y* - 1, *x* ± 1), (*y* + 1, *x* ± 1) and (*y*, *x* ± 2). With *x*\ :sub:`0` the raw centre, *s* the W entry of the noise table at bin *x*\ :sub:`0` >> 4 and *t* = ``white_shift``:

- *w*\ :sub:`i` = K\[min(31, (\|*x*\ :sub:`i` - *x*\ :sub:`0`\| *s*) >> (10 + *t*))] for a neighbor inside the stripe, else 0,
- *S* = 255 + sum *w*\ :sub:`i` and *N* = 255 *x*\ :sub:`0` + sum *w*\ :sub:`i` *x*\ :sub:`i`,
- the filtered white is min(65535, div(*N*, *S*, 4)), a 16-bit value with four fraction bits.

Combined rows
~~~~~~~~~~~~~

A combined row holds one 16-bit value a site. A white site holds its filtered white and a color site holds its raw 12-bit value, zero-extended.

Guided reconstruction
~~~~~~~~~~~~~~~~~~~~~

Let *C*\ (*y*, *x*) be the combined rows. The white estimate at a color site is the mean of its left and right neighbors, *I*\ (*y*, *x*) = (*L* + *R* + 1) >> 1, where *L* = *C*\ (*y*, *x* - 1) and *R* = *C*\ (*y*, *x* + 1), and a neighbor outside the stripe's columns is replaced by the other one. The white at a white site is *C* itself.

Output pixel (*y*, *x*) of Bayer color *X* is formed from its 5x5 window, rows *y* - 2 to *y* + 2 and columns *x* - 2 to *x* + 2:

1. *W*\ :sub:`c` is the white at (*y*, *x*).
2. The samples are the window's color sites of color *X* that lie inside the stripe. For each, *D*\ :sub:`j` = 16 *C* - *I* at that site (signed, with four fraction bits).
3. With no sample, the result is min(4095, (*W*\ :sub:`c` + 8) >> 4).
4. The centre estimate is *E* = (min *D*\ :sub:`j` + max *D*\ :sub:`j` + 1) >> 1 (arithmetic shift).
5. With *s*\ :sub:`W` and *s*\ :sub:`X` the W and *X* entries of the noise table at the bin *C*\ (*y*, *x*\ :sub:`w`) >> 8, where *x*\ :sub:`w` is the white column of the pixel's pair, each sample gets
   *g*\ :sub:`W` = K\[min(31, ((\|*I*\ :sub:`j` - *W*\ :sub:`c`\| >> 4) *s*\ :sub:`W`) >> (10 + ``guide_shift``))],
   *g*\ :sub:`C` = K\[min(31, (min(4095, \|*D*\ :sub:`j` - *E*\| >> 4) *s*\ :sub:`X`) >> (10 + ``chroma_shift``))]
   and the weight *w*\ :sub:`j` = (*g*\ :sub:`W` *g*\ :sub:`C` + 128) >> 8.
6. *S* = sum *w*\ :sub:`j` and *N* = sum *w*\ :sub:`j` *D*\ :sub:`j`. The average is 0 when *S* = 0 and div(*N*, *S*, 0) otherwise.
7. The output is (*W*\ :sub:`c` + average + 8) >> 4 (arithmetic shift), held to 0 to 4095.

The average of color differences carries the chroma denoise. The centre estimate is the mid-range of the window's differences, so the weights fall for samples whose difference stands apart from the rest, and it needs no division or position order, so the window can be held in physical row order.

Stripes and rows
~~~~~~~~~~~~~~~~

A stripe's rows are filtered and rebuilt with the settings taken at its header and the noise table as it stood then. Rows of other stripes, and columns beyond the stripe's width, are outside the stripe. A cut stripe behaves as a stripe of height *H'*, where a partly received row counts, its missing pixels being zero. Output row *y* is sent when input row *y* + 3 has been received, or when the stripe has closed and its rows are being finished.

The decoder counts each input word that it drops for the status word of the stripe that closes next. Release 1.3, the metal-only change, adds a register word to an unused address to these words. Such a word has address bit 3 set, or bit 2 set with bit 1 or bit 0, and its term joins the decoder's drop condition ahead of the count's saturation. Releases 1.0 to 1.2 ignore the word without counting it. Release 1.6 gives address 5 to the signature register (see Stripe signature), so its term leaves address 5 out and drops a register word whose address has bit 3 set, or bits 2 and 1 both set, which are addresses 6 to 15.

Units
-----

=====  =====================================================  =======================  =================
unit   function                                               module                   instance
=====  =====================================================  =======================  =================
1      input skid, word decoder, stripe and row sequencing,   ``rmd_packet_decoder``   ``u_decoder``
       registers, pipeline advance
2      raw line buffers RAW0 and RAW1, the white lane's       ``rmd_raw_lines``        ``u_raw_lines``
       column stream
3      white denoise lane                                     ``rmd_white_denoise``    ``u_white``
4      combined row buffers C0 to C3, row writer, guided      ``rmd_combined_rows``    ``u_combined_rows``
       column stream
5      guided reconstruction, one lane                        ``rmd_guided_recon``     ``u_guided``
6      output packer, output FIFO and output register         ``rmd_output_packer``    ``u_packer``
       noise tables NT0 and NT1                               ``rmd_noise_table``      ``u_noise_table``
=====  =====================================================  =======================  =================

Shared wrappers are ``rmd_sram_256x64`` (all SRAMs), ``rmd_clock_gate`` (the ICG cell, test enable on ``scan_en``), ``rmd_reset_sync`` (the two-flop reset synchroniser) and ``rmd_read_capture`` (capture and hold of SRAM read data). Widths and latencies are in ``rmd_pkg``.

Sizing parameter
~~~~~~~~~~~~~~~~

``PIXELS_PER_CYCLE`` in ``rmd_pkg`` sets the size and takes 1 or 2. The base block is built at 1, and the define ``RMD_PIXELS_PER_CYCLE`` selects the other value, for the derivative ``hoodoo_rmd_x2``, whose design description gives it, and for the size comparison. The function is the same at both values, and only the timing at the ports differs.

=====================================  ==============================  ==============================
item                                   1 (built)                       2
=====================================  ==============================  ==============================
cycles a beat                          2                               1
raw and Bayer stream                   at most one word every          one word a cycle
                                       two cycles
guided lanes                           one, even pixel then odd pixel  two, both pixels in one cycle
guided sample slots                    8                               11
white lane depth (cycles)              10                              10
guided lane depth (cycles)             14                              15
=====================================  ==============================  ==============================

At 1 the skid takes a word only when it is empty and never in two cycles running, and the output register loads only when it is empty, so no word is taken or sent in the cycle after a transfer.

Row slots
~~~~~~~~~

The block works in row slots. In the slot that receives input row *r*, the white lane filters row *r* - 1 and the guided lane rebuilds output row *r* - 3 from combined rows *r* - 5 to *r* - 1. Each slot carries a descriptor of the row it receives (stripe tag, row number, width, phases, shifts, last-row flag and status fields), and the descriptors of the five slots before it give the rows that the white lane and the guided window use. Rows are used together only when their stripe tags match. The last three rows of a stripe are rebuilt in the next three slots, which are the next stripe's first three input rows, and those produce no output of their own. When no next stripe arrives in time, or when a table word waits, the slots run empty, with no input row.

A slot lasts *L* = max(*W*\ :sub:`in`, *W*\ :sub:`white`, *W*\ :sub:`out`)/2 + 4 beats, the widths being those of all rows it receives, filters and rebuilds. The first four beats read the row buffers ahead of the input (the lookahead), and the input pairs follow at one a beat. The column streams of the white and guided lanes lag the input by their pipeline depths. They cross into the next slot and carry the slot they belong to with each pair. The last beats of a slot carry no input pair and push the row's last pairs through the windows. At one pixel a cycle they come every two cycles, which is the rate at which the one guided lane takes pairs, so the drain has room for every pair that the row's last word completes.

Beat phases
~~~~~~~~~~~

At one pixel a cycle a beat lasts two cycles, and each register that steps once a beat loads in one of them. The decoder, the raw line buffers and the white lane's entry and centre registers step in the first cycle of a beat, and the white lane's window and its first stage in the second. The white and guided arithmetic, the live row and the output packer work in back-end cycles, with a valid bit a cycle. The guided column stream steps on the token of a front step's second cycle (see Pipeline and stalls) and starts each slot on the token of the second cycle of the slot's first beat. The live row thus passes one register a cycle, as at two pixels a cycle, while the stored rows, read well ahead, take two cycles a register. At two pixels a cycle the white window steps on the token one back-end cycle after the front, because the front's next step waits for the next pair. The guided lane takes the even pixel of a pair in the back-end cycle after its window steps and the odd pixel in the next, and the packer joins the two into one word.

Pipeline and stalls
~~~~~~~~~~~~~~~~~~~

The pipeline has two advances. The front (the decoder, the raw line buffers, the NT0 lookups, and the white lane's window and first stage) steps on the advance register. It is set when the next cycle has its input pair (or needs none) and the output FIFO's registered almost-full flag is clear, and a stall freezes the beat phase with the rest of the front. The back end steps on the flow register, which is set whenever the flag is clear, so the front never steps without it. The white lane's later stages, the live row, the guided lane and the packer carry a valid bit a cycle and step on flow, so a pixel whose raw words have all arrived leaves while the decoder waits for a pair.

Every front step leaves a token, which reaches the guided stream ``STREAM_DEPTH`` back-end cycles later (12 at one pixel a cycle and 13 at two), in the cycle in which the white lane's output of that step reaches the live row's second register. The guided stream, its stored-row reads, the combined-row writes, the NT1 lookups, the guided window and the guided lane's first stage step only on these tokens, so counted in tokens their order of events is that of a pipeline that advances as a whole. An output stall clears flow and holds everything.

No beat waits for the pair after the last one that a pixel needs. A white in an even column is filtered in the beat of its own pair, with the centre row's next pair from a look-ahead register (``ahead_q``), and its NT0 word is taken by the white lane's first back-end stage. The guided stream runs a beat after the front's pair, so a live row whose whites sit in odd columns enters the guided window one pair behind the stored rows, since its pair *p* + 2 is never used. Its combined words wait one stream beat in ``late_q`` so that they stay off the read beats.

The almost-full flag rises at three words, and also on a backlog: at one pixel a cycle whenever a word is left in the FIFO after the cycle's pop, and at two pixels a cycle whenever more than the one word in flight is left. At either rate the FIFO drains no faster than the pipeline fills it, so a backlog that an output stall left would otherwise delay every later pixel word until the row ends. A status or signature word at the FIFO's tail is let through while ``out_ready`` is high, because no pixel word follows it before the FIFO is empty again, but not during a stall, which would queue the next stripe's words behind it. Each stage's clock gate is enabled by its own advance (the advance register, flow or the token) combined with the stage's valid bit. Only control and valid registers are reset, and the datapath registers are not.

A read of an SRAM is issued only in a beat. Its data is captured in the next cycle by a register enabled by the read alone, because the macro's output is promised only for the cycle after a read. When a second read's data arrives before the pipeline has taken the first, a hold register keeps the first, and the consumer takes the held word first. The noise tables are read in every beat and need the hold register. NT0 is read in front steps and its word taken by the white lane's first back-end stage, and NT1 is read and taken on stream tokens. The row buffers are read at most every other beat, so the capture register is enough for them.

Multiplies of 10 by 10 bits or wider span two stages. The reciprocal takes a table stage and a two-stage Newton step.

Stripe signature
~~~~~~~~~~~~~~~~

Release 1.6, the all-layer change of both grades (configurations ``hoodoo_rmd_eco2`` and ``hoodoo_rmd_1200_eco2``), adds register 5, ``signature``, and a signature word of kind 5 after the status word of every stripe that sets it. The interface note gives the register, the word and its CRC. The released grades, their changes of release 1.3 (``hoodoo_rmd_eco1`` and ``hoodoo_rmd_1200_eco1``), the derivative and the compact layout have neither, and the rest of this specification holds for them as written.

The bit does not travel with the rows, so the tags, the slot queue and the centre fields of the pixel pipeline stay as in release 1.3. The decoder keeps a pending and an active copy of it like the other registers. When a stripe closes, the active bit is written into a small queue beside the count of closed stripes whose status word has not yet been pushed, and the head of the queue reaches the packer on one wire, which reads it when it pushes the status word. The logic reset empties the queue with the count.

The CRC sits in the packer, behind a clock gate of its own, and takes a whole pixel word (26 bits) in one cycle. It steps on every pixel word that the packer makes, whether the word goes into the FIFO or straight to the output register. At one pixel a cycle with ``out_ready`` high every pixel word bypasses the FIFO, so a CRC stepped by FIFO writes would depend on ``out_ready``. The CRC is loaded with 0xFFFF after every stripe end, whether or not the stripe set the bit, and by the logic reset. The packer sees no start of a stripe, so without the reset term a stripe ended by a reset would leave its words in the CRC of the next one. The kind of an output word was 0 or 4, so each FIFO entry and the output register gain one bit for ``out_data[28]``, which was constant before.

The signature word is pushed on ``advance`` in the cycle after the status word, as the status word follows the stripe's last pixel word. The output FIFO keeps its depth of 4 and its almost-full mark of 3. The almost-full flag is registered from the count after each cycle's push, and the advance register is set only while the flag is clear, so a word can be pushed in cycle *t* only if at most two words were held after cycle *t* - 2. One more word at most is pushed in cycle *t* - 1, so at most three words are held when any word is pushed, and no push finds the FIFO full. The status and signature words are pushed under this rule like any other, so both fit while ``out_ready`` is low, and while it is high they stall nothing. For example, with ``out_ready`` low and two words held, the stripe's last pixel word makes three and raises the flag, the status word in the next cycle is still pushed, because its advance was set while the flag was clear, and makes four, and the signature word then waits with the whole pipeline until two words have left.

A reset can discard the signature word after its status word has left the block, when the neighbour has not taken it by the time the ports close (interface note, Reset).

Memories
~~~~~~~~

=======  ==========================  =======================================  ===========================
macro    instance                    contents                                 accesses
=======  ==========================  =======================================  ===========================
RAW0     ``u_raw_lines.u_ram0``      raw rows, four pixels a word             at most one read or write a beat
RAW1     ``u_raw_lines.u_ram1``      raw rows, four pixels a word             at most one read or write a beat
NT0      ``u_noise_table.u_ram0``    {B, G, R, W} inverse sigma, 16 bits      at most one read a beat (white lane)
NT1      ``u_noise_table.u_ram1``    the same                                 at most one read a beat (guided)
C0-C3    ``u_combined_rows.u_ram0``  combined rows, four sites a word         at most one read or write a beat
         to ``u_ram3``
=======  ==========================  =======================================  ===========================

A row of 1,024 pixels fills the 256 words of one macro. RAW0 and RAW1 hold rows *r* - 2 and *r* - 1. Input row *r* is written over row *r* - 2 just behind its read, and the two buffers swap roles each slot. C0 to C3 hold combined rows *r* - 5 to *r* - 2, and the white lane's output row *r* - 1 is written over row *r* - 5 just behind its read. Reads and writes of one macro fall on beats of opposite parity. At one pixel a cycle a macro is accessed in one phase of a beat only. A reset leaves SRAM contents as they are.

Each macro is clocked through its own clock gate in ``rmd_sram_256x64``, enabled by the read or write of the cycle, the same term that drives ``ce_in``. The macro therefore sees a rising edge exactly in its access cycles and keeps its output word in every other cycle. A read's word is taken by the capture register in the next cycle, whether or not the pipeline advances, and an assertion in ``rmd_read_capture`` fails any capture in another cycle, because a late capture would read the held word and nothing at the ports would show it. In ``scan_shift`` the gates pass the clock like every other gate.

Memory accesses
~~~~~~~~~~~~~~~

Every SRAM access serves a row of a row slot or a noise table word. Slots are numbered from 1 after each reset, empty slots included. In slot *n*, *W*\ :sub:`in` is the width of the input row, *W*\ :sub:`white` that of the row the white lane filters and *W*\ :sub:`out` that of the output row, each 0 where the slot has no such row. The slot makes exactly these accesses:

======  =========================  ===============================================
macro   reads in slot *n*          writes in slot *n*
======  =========================  ===============================================
RAW0    *W*\ :sub:`white`/4        *W*\ :sub:`in`/4 when *n* is even
RAW1    *W*\ :sub:`white`/4        *W*\ :sub:`in`/4 when *n* is odd
NT0     *W*\ :sub:`white`/2        none
NT1     *W*\ :sub:`out`/2          none
C\ *k*  *W*\ :sub:`out`/4          *W*\ :sub:`white`/4 when *n* mod 4 = *k*
======  =========================  ===============================================

- A row buffer access moves one word of four pixels or sites, and a table read serves one pair. The input row is written a word for every two pairs, and the combined row likewise as it leaves the white lane.
- RAW0 and RAW1 are read together, in the same cycles, and so are C0 to C3. Each is read whatever row it holds. At the first row of a stripe the raw line buffer of the row above is read, and near a stripe's ends so are the combined row buffers that hold rows of another stripe or no row, although their words enter the windows with clear inside bits.
- A row's accesses follow its own width. Where a wider row makes the slot longer, the extra beats make no access for the narrower rows. The lookahead and drain beats make no access of their own, but the reads of the white row start in the lookahead, two beats before its first pair.
- An empty slot writes no raw line buffer. The three slots that finish a stripe, whether empty or the next stripe's first three, follow the same table: the first filters the stripe's last row and rebuilds its third-last, and the next two rebuild its last two rows.
- Each noise table B word that is taken writes its bin into NT0 and NT1 in the same cycle, with the same address and data, one write each. W, R and G words load only the staging registers. A table word is handled by the decoder only when no row of an earlier stripe remains, so a table write never meets a lookup.
- There are no other accesses. The row buffers and tables are read and the row buffers written only in beats, so a stall adds none, and there is none between slots or while the block is idle. The logic's reset stops every access within a cycle.
- Each access is one clock pulse at the macro's clock pin, and the macro gets none in any other cycle, so these counts also set the SRAM clock power.

The counts are the same at both values of ``PIXELS_PER_CYCLE``. Each row is the input row of its own slot, the white row of the next and the output row of the third after its own, so a finished row of width *W* costs *W*/4 reads of each of RAW0, RAW1 and C0 to C3, *W*/2 reads of each of NT0 and NT1, and *W*/4 writes into one raw line buffer and *W*/4 into one combined row buffer. A stripe's rows take consecutive slots. The empty slots between stripes take numbers too, so which buffers take a stripe's rows depends on the timing of the input.

Latency
~~~~~~~

The bound of 40 cycles holds for a pixel of rows 0 to *H* - 4 whenever ``out_ready`` stays high from the edge that takes the last raw word it needs until the pixel is taken, whatever the source does. Budget at one pixel a cycle, from the last raw word that an output word needs to that output word, counted as in the interface note, Throughput and latency:

=============================================  ======
part                                           cycles
=============================================  ======
input skid, pair register and decode           3
white window                                   1
white lane                                     10
live row into the guided window                3
guided lane, even pixel                        13
odd pixel                                      1
output register                                1
total in mid-row                               32
last *K* = 3 pairs of a row, 2 (*K* - 1)       4
total at a row end, against the bound of 40    36
=============================================  ======

At a row end the last word completes the windows of the last three pairs at once, and the one lane takes them a pair a beat, so the last of them leaves four cycles after the first. At two pixels a cycle the same path takes one cycle a beat and both pixels together. The workload measures 32 cycles in mid-row and 36 at a row end at one pixel a cycle, and 35 and 34 at two (run 047). A source pause holds only the front, so it delays no pixel whose raw words have all arrived. After an output stall the backlog rule above lets a pixel leave at most a few cycles later than the table, and the stall sweep measures 38 cycles at most at one pixel a cycle and 39 at two.

Throughput
~~~~~~~~~~

At one pixel a cycle a 1,024-pixel row takes 512 beats of input and 4 lookahead beats, two cycles each, which is 1,024 pixels in 1,032 cycles or 992 pixels per thousand cycles against the required 984 (1,024 pixels in 1,040 cycles). The slack of 8 cycles a row covers a header and a few register words at each stripe change. The workload measured 987 at commit 94e0102. At two pixels a cycle a row takes 516 cycles.

Clocking, reset and test
------------------------

There is one clock, ``clk``, with no dividers or generated clocks. In ``scan_shift`` the same port runs at 5 ns with ``scan_en`` held high. Each stage group sits behind an ``rmd_clock_gate``, enabled by the pipeline advance and that stage's valid bit, with its test enable on ``scan_en``. Each SRAM has a gate of its own, enabled by its access (see Memories).

``rst_n`` passes the two flip-flops of ``rmd_reset_sync`` and one more register. The logic takes the delayed copy. The port flops (``in_ready``, ``out_valid`` and the skid's valid flags) are held by both copies, so the ports close a cycle before the logic enters reset and open a cycle after it leaves. Every clock gate in front of a register with a synchronous reset is forced on while the reset is asserted.

Full scan uses 12 chains of equal length within one flop. Flip-flops are swapped to scan cells after the floorplan and stitched by location after the first global placement. No chain ends on the synchroniser's first stage. The scan cell has only an inverted output. A chain inverts at each such cell, and the shift simulation accounts for it. ``scan_out`` is tied low in the RTL and driven once the chains are stitched.

Floorplan
---------

The outline is 4:1 with the long edges north and south, sized for 54% utilisation (standard cells after scan plus the macros, over the core). The eight SRAMs stand upright in one row across the middle of the core, west to east RAW0, RAW1, NT0, NT1, C0, C1, C2, C3. Their pins are on one long edge, and each faces the channel where its data is used, so pairs face each other: RAW0 and RAW1 across the white lane, NT0 and NT1 across the lookups and the row writer, C0 and C1, and C2 and C3, across the guided window rows, with the guided lane between the backs of C1 and C2. The packer sits at the east end over the output pins, the decoder at the west end under the input pins. The window, weight and accumulator registers of both datapaths are placed by script before global placement, in bit-ordered slices pitched to the 0.27 um rows and lined up with the data pins of the SRAM that feeds them.

The derivative at two pixels a cycle keeps this floorplan in an outline of its own, sized by the same rule from its first synthesis: a core of 334.80 by 83.70 um (310 rows) in a die of 343.44 by 85.86 um. The guided channel holds both lanes and grows from about 55 to 86 um, the packer sits in that channel against the lanes' outputs, and the output pins stand on the south edge beneath it.

The compact layout ``hoodoo_rmd_compact`` keeps this floorplan at one pixel a cycle in a smaller outline, sized by the same rule at 65% utilisation: a core of 276.48 by 69.12 um (256 rows) in a die of 285.12 by 71.28 um. Its channels are sized so that each unit's cells after scan fill their home region (the channel and the bands beside its two SRAMs) evenly. The guided channel takes 62.7 um, the other channels keep little more than their slices, and placement runs at a density of 0.70 in place of 0.60. The packer is placed in the south rows under NT1 and C0, while the output pins stay at the east end.

Signals route on M1 to M7. M8 and M9 carry power. The grid has M1 and M2 rails, M5 and M6 straps over the core and the macros, sparse M7 straps and M8 and M9 meshes, with the supply pins on M9.

Power
-----

Every datapath stage group is clocked only when its stage advances with valid data, and every SRAM only in its access cycles. The SRAM Liberty charges 1.345 pJ on each rising and each falling edge at the clock pin, whatever ``ce_in`` is, so a macro clocked in every cycle would take 3.0 mW at 1.125 GHz from its clock alone, 24.2 mW for the eight. Behind their gates the SRAMs take that energy once per access. A full-width row slot accesses RAW0 and RAW1 in about 3/8 of its cycles, NT0 and NT1 in 1/2 and C0 to C3 in 5/16 (see Memory accesses), and narrower rows, row gaps and table loading lower these shares further.

The block's power is judged on the workload of the testbench at SS, and must be at most 33 mW there. The static IR drop is judged with 3 mW added to each SRAM, so that it covers SRAMs at full rate.
