Hoodoo-RMD interface
====================

Hoodoo-RMD (``hoodoo_rmd``) takes the main camera's 4x4 RGBW raw stream and returns a denoised Bayer stream. Both streams carry two 12-bit pixels a word on a 32-bit valid/ready port, and the input stream also carries the stripe headers, the configuration registers and the noise tables. There is no other register port. This note gives everything that can be seen at the ports, fully enough to verify from. The arithmetic that turns input pixels into output pixels is in the specification.

Ports
-----

=============  ===  =====  ========================================================
port           dir  width  use
=============  ===  =====  ========================================================
``clk``        in   1      core clock, 1.125 GHz in ``func``, 200 MHz in ``scan_shift``
``rst_n``      in   1      asynchronous active-low reset, synchronised inside
``in_valid``   in   1      input word valid
``in_ready``   out  1      input word accepted when both are high at a rising edge
``in_data``    in   32     input word
``out_valid``  out  1      output word valid
``out_ready``  in   1      output word taken when both are high at a rising edge
``out_data``   out  32     output word
``scan_en``    in   1      scan enable, 0 in functional operation
``scan_in``    in   12     scan chain inputs
``scan_out``   out  12     scan chain outputs
=============  ===  =====  ========================================================

``in_ready``, ``out_valid`` and ``out_data`` are driven straight from flip-flops. ``in_valid`` and ``in_data`` go straight into a two-entry skid buffer. ``out_ready`` reaches the output register and the output FIFO through one gate level, so the neighbor may change it in every cycle. Both streams follow the usual rules: a word offered with valid high must be held, unchanged, until it is taken, and a sender may not wait for ready before raising valid.

Input words
-----------

The kind of an input word is ``in_data[31:28]``.

====  =============  ==============================================================================
kind  word           fields
====  =============  ==============================================================================
0     pixel pair     ``[11:0]`` even column, ``[23:12]`` odd column, ``[27:24]`` ignored
1     stripe header  ``[7:0]`` width code *w*, width = 4 (*w* + 1); ``[19:8]`` height *h* in rows; ``[27:20]`` ignored
2     register       ``[27:24]`` address, ``[15:0]`` value, ``[23:16]`` ignored
3     noise table    ``[25:24]`` channel (0 W, 1 R, 2 G, 3 B), ``[23:16]`` bin, ``[15:0]`` inverse sigma, ``[27:26]`` ignored
4-15  none           unexpected, dropped and counted
====  =============  ==============================================================================

A stripe is a header followed by exactly *h* rows of width/2 pixel words each, left to right and top to bottom. Widths run from 8 to 1,024 in steps of 4 (*w* from 1 to 255) and heights from 1 to 4,095. A header with *w* = 0 or *h* = 0 is dropped and counted as an unexpected word.

Registers
---------

A register word writes the pending copy of a register. The pending copies are taken into the active settings of a stripe when its header is accepted, so registers for the next stripe can arrive while the previous one is still being processed. Every stripe keeps the settings it started with until its last output row has left, including the rows that are finished during the next stripe. A word to an unused address changes no setting. Releases 1.0 to 1.2 ignore it without counting it. Release 1.3, the metal-only change, drops it and counts it as an unexpected word, like the other dropped words. Like any register word, it first cuts a stripe that is open past its first pixel word or drops a pending header.

=======  ================  =====  =====  ==============================================================
address  register          bits   reset  meaning
=======  ================  =====  =====  ==============================================================
0        ``cfa_phase``     2:0    0      position of the stripe's first pixel in the RGBW pattern
1        ``bayer_phase``   1:0    0      position of the stripe's first pixel in the output Bayer pattern
2        ``white_shift``   2:0    0      white lane range scale, larger values filter more
3        ``guide_shift``   2:0    0      white similarity scale of the guided average
4        ``chroma_shift``  2:0    0      color difference scale of the guided average
5        ``signature``     0      0      release 1.6 only: a signature word follows the stripe's status
                                         word (see Stripe signature)
=======  ================  =====  =====  ==============================================================

Value bits above those listed are ignored. The meaning of each field is in the specification.

Release 1.6, the all-layer change, adds register 5. Its bit is a per-stripe setting like the others, written to the pending copy and taken with the header, so a word to address 5 is no longer dropped or counted. Words to addresses 6 to 15 are still dropped and counted as in release 1.3. The rule depends on the release whose function a layout carries (the derivative and the compact layout carry that of release 1.3):

==========  ================================================  ==============  =================================
function    configurations                                    unused address  word to an unused address
==========  ================================================  ==============  =================================
1.0 to 1.2  ``hoodoo_rmd``, ``hoodoo_rmd_1200``               5 to 15         ignored, not counted
1.3         ``hoodoo_rmd_eco1``, ``hoodoo_rmd_1200_eco1``,    5 to 15         dropped and counted as unexpected
            ``hoodoo_rmd_x2``, ``hoodoo_rmd_compact``
1.6         ``hoodoo_rmd_eco2``, ``hoodoo_rmd_1200_eco2``     6 to 15         dropped and counted as unexpected
==========  ================================================  ==============  =================================

Everything this note says of release 1.3 stays true for the layouts that carry it, which have no register 5 and send no signature word.

Noise tables
------------

The noise table holds an inverse sigma for W, R, G and B in each of 256 intensity bins. Table words for one bin are written as W, R and G words, which are held in staging registers, followed by its B word, which writes all four values of the bin given in the B word. The staging registers keep their values between bins and return to zero at reset. Both copies of the table (NT0 and NT1) are written with the same entry in the same cycle.

A table word that must wait is taken into the skid buffer and held there, with ``in_ready`` low, until no row of an earlier stripe remains in the block, that is, until the status word of the last stripe has entered the output FIFO. At two pixels a cycle the skid buffer can take one more word behind it before ``in_ready`` falls. A table word therefore applies to every stripe whose header follows it and to none before it. The tables are kept in SRAM and keep their contents through a reset, so they must be loaded once after power-up. Their contents at power-up are undefined.

Output words
------------

====  ============  =====================================================================================
kind  word          fields
====  ============  =====================================================================================
0     pixel pair    ``[11:0]`` even column, ``[23:12]`` odd column, ``[24]`` row end, ``[25]`` stripe end, ``[27:26]`` zero
4     status        ``[7:0]`` unexpected words (saturates at 255), ``[15]`` stripe cut short, ``[14:8]`` zero, ``[27:16]`` rows sent
5     signature     ``[15:0]`` CRC of the stripe's pixel words, ``[27:16]`` zero (release 1.6 only)
====  ============  =====================================================================================

Each stripe gives its rows in order, each as width/2 pixel words. Row end is set on the last word of every row and stripe end on the last word of the stripe's last row. One status word follows each stripe's last pixel word. Its unexpected word count covers the input words dropped after the previous stripe closed, up to and including this stripe's close, where a stripe closes when its last pixel word is accepted or when it is cut. In release 1.6 a stripe that started with the ``signature`` bit set sends one signature word right after its status word, and a stripe with the bit clear sends exactly the words of release 1.3. The output depends only on the order of the input words and never on their timing or on ``out_ready``.

Stripe signature
----------------

The signature lets a test compare a stripe's output with the model without capturing it. Its CRC-16 has the polynomial 0x1021 (x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1), the start value 0xFFFF, no reflection of input or output and no final XOR. Over bytes these are the parameters of CRC-16/CCITT-FALSE, whose check value over the ASCII string ``123456789`` is 0x29B1.

The CRC starts at 0xFFFF for every stripe and takes bits ``[25:0]`` of each of the stripe's pixel words in output order, the zero-filled words of a cut stripe included. Bits 25 and 24 are the stripe end and row end flags, and bits 23:0 the two pixels. The bits of a word enter one at a time, bit 25 first and bit 0 last, each as follows:

::

    feedback = crc[15] ^ bit
    crc      = (crc << 1) & 0xFFFF
    if feedback:
        crc = crc ^ 0x1021

For example, the pixel word 0x03456123 (pixels 0x123 and 0x456, row end and stripe end set) enters as the bits ``11 0100 0101 0110 0001 0010 0011``. From 0xFFFF the first two bits give a feedback of 0 (0xFFFE, then 0xFFFC), the third a feedback of 1 (0xEFD9), and after all 26 bits the CRC is 0x4388.

Protocol errors and collisions
------------------------------

Where two requests can meet on one resource, the outcome is as follows.

============================================================  ===========================================================================================================
case                                                          outcome
============================================================  ===========================================================================================================
pixel word while no stripe is open                            dropped, counted as unexpected
word of kind 4 to 15, at any time                             dropped, counted as unexpected; an open stripe goes on
register word to an unused address                            no setting changes; counted as unexpected from release 1.3, ignored without a count in releases 1.0 to 1.2 (see Registers)
header with *w* = 0 or *h* = 0                                dropped, counted as unexpected
header followed by a header, register or table word           the header is dropped and counted as unexpected; the following word is then handled normally
header, register or table word after a stripe's first pixel   the stripe is cut: a partly received row is filled to full width with zero pixels and counts as received,
word and before its last                                      the rows that did not arrive are outside the stripe, the status word has the cut flag set, and the word
                                                              is then handled normally. A word that cuts a stripe and is then dropped counts for the next stripe
register word while an earlier stripe is still processed      written to the pending copy at once; the running stripes keep their active settings
table word while an earlier stripe is still processed         held with ``in_ready`` low until the last status word has entered the output FIFO, then written
table write against a table lookup                            cannot happen, because of the hold above
B word without W, R or G words before it                      writes the staging registers as they stand
``out_ready`` low in the cycle a word is valid                the word stays on ``out_data`` with ``out_valid`` high until taken; nothing is lost or repeated
``out_ready`` low for long                                    the block stops taking input once its output FIFO is nearly full; every word is kept
reset asserted in mid-traffic                                 see below
============================================================  ===========================================================================================================

Reset
-----

``rst_n`` is the block's only reset and covers its one clock domain. It is synchronised by two flip-flops and delayed by one more, and the clock must run while it is asserted. It must stay low for at least four rising edges of ``clk``. Counting rising edges of ``clk`` from the one at which ``rst_n`` is first seen low:

- ``in_ready`` and ``out_valid`` are low from the third edge on, and stay low while ``rst_n`` is low. A word can still be taken or sent at the third edge, and none after it.
- The logic enters reset at the fourth edge, one cycle after the ports close, so no word is taken by logic that is in reset. An input word taken at the first three edges is discarded with everything else in the block. A B word of the noise table taken before the third edge may still write its bin.
- Every word in the block is discarded: the skid buffer, the pipeline, the stripes in progress and the output FIFO.
- The pending and active registers, the table staging registers and the error counter return to their reset values.
- The noise tables keep their contents.

After ``rst_n`` rises, the logic leaves reset one cycle before the ports open. ``in_ready`` rises within 8 cycles after ``rst_n`` is first seen high, and a word offered in that cycle, or already offered before it, is accepted normally. After a reset the block behaves as after power-up except for the kept tables. A reset in mid-stripe ends that stripe with no further output and no status word, so a signed stripe sends no signature word either.

In release 1.6 a reset can also separate a signature word from its status word. If the neighbour has taken the status word but not yet the signature word when the ports close, for example because ``out_ready`` is low while the signature word waits on ``out_data``, the signature word is discarded with the rest. The neighbour then holds a status word with no signature word after it. The next stripe's CRC starts at 0xFFFF, so nothing of a stripe ended by a reset enters a later signature.

Throughput and latency
----------------------

The block is built for one pixel a cycle, which is the default (``PIXELS_PER_CYCLE`` = 1 in ``rmd_pkg``), or for two, when the define ``RMD_PIXELS_PER_CYCLE`` is set to 2. The output words and their order are the same at both values, and only the timing at the ports differs. With the source always valid and the output always ready, the limits are:

=====================================================================================================  ==================  ==================
limit                                                                                                  one pixel a cycle   two pixels a cycle
=====================================================================================================  ==================  ==================
words taken on either stream, at most                                                                  one in two cycles   one a cycle
cycles for a stripe row of width *W*, at most                                                          *W* + 8             *W*/2 + 4
consecutive cycles with ``in_ready`` low while rows arrive, at most                                    9                   4
throughput goal, pixels per thousand cycles                                                            984                 1,939
edges from the one taking a raw word to the first that can take the output word it completes, at most  34                  36
the same where that raw word is the last of its row, at most                                           38                  35
=====================================================================================================  ==================  ==================

- At one pixel a cycle ``in_ready`` is low in the cycle after every accepted word, whatever its kind, and ``out_valid`` is low in the cycle after every transfer. At two pixels a cycle a word can be taken on each stream in every cycle.
- The row time holds for the rows of one stripe. A change to a stripe of the same or a larger width adds only the time to take the header and register words between the stripes, two cycles a word at one pixel a cycle and one at two. A 1,024-pixel row therefore takes at most 1,032 cycles at one pixel a cycle (992 pixels per thousand cycles) and 516 at two (1,984).
- A row slot lasts as long as the widest row it serves. The three rows received after a wider row, whether of the same stripe or of the next, can each take as long as that row (*W* cycles for width *W* at one pixel a cycle, *W*/2 at two), and ``in_ready`` is low for the difference. After a stripe of one or two rows this reaches into the stripe after it.
- Output row *y* of a stripe needs input rows up to *y* + 3. The last raw word that output pair *p* of row *y* needs is pair min(*p* + 2, *W*/2 - 1) of input row *y* + 3. For rows 0 to *H* - 4, with the source always valid and ``out_ready`` high, the output word of pair *p* can be taken within the edges of the table after the edge that takes that raw word. The testbench holds the block to these figures, and its workload measures 32 and 36 cycles at one pixel a cycle and 35 and 34 at two.
- The latency bound of 40 holds for every pixel of rows 0 to *H* - 4 whenever ``out_ready`` stays high from the edge that takes the last raw word it needs until the pixel is taken, whatever the source does, at both values. A source pause holds only the decoder's side of the pipeline, and the pixels whose raw words have all arrived go on. After an output stall the pipeline holds its input until the words that the stall left in the output FIFO have gone, so a raw word taken once ``out_ready`` is high again waits at most a few cycles more than the table gives.
- The last three rows of a stripe have no later input row in their stripe. They are finished during the next stripe's first three rows. If no pixel word of a next stripe arrives within 16 cycles of the end of a row slot, the block finishes them on its own, one row slot at a time.
