# FREE REGISTERS
# The FIFO flag stalls the front and the back end alike, and the row count against the stripe height
# can only end a stripe on some row, so both may take any value in every cycle.
select -set cut w:u_block.u_packer.almost_full_q w:u_block.u_decoder.height_q w:u_block.u_decoder.row_count_q %u %u %ci1:+$dff,$dffe[Q] t:$dff t:$dffe %u %i
select -assert-count 3 @cut
cutpoint @cut
