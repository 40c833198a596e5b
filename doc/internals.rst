=========================================
Hamilton-RFD Internal Interfaces
=========================================

.. Unit boundaries inside rfd_top and rfd_lane

1. Conventions
==============

All units inside the lane and the core side of the top run on core_clk and reset synchronously from one active-low reset, ``core_rst_n`` at the lane and the synchronized core-side reset of the path at the top. Valid/ready pairs transfer at an edge where both are high. A credit interface has no ready: the sender holds a credit count and the receiver must take every transfer.

2. Lane boundary
================

Every lane output is driven by a flop, and every lane input is registered before any logic inside the lane. The top registers the lane outputs before use and drives the lane inputs from flops. The lane's constraints leave 60% of the period outside for each port. The scan outputs are the exception, since each chain's last flop reaches the top's west edge without another register, and from the east lanes that wire crosses the die. They leave 70% outside. The ports of ``rfd_lane`` are listed in the following table.

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================
core_clk               in     1      core clock
core_rst_n             in     1      synchronous reset, already synchronized by the top
scan_en                in     1      scan shift enable
scan_in                in     4      chain inputs
scan_out               out    4      chain outputs (tied low in the RTL, stitched after placement)
stream_valid           in     1      stream transfer
stream_chroma          in     1      transfer belongs to the chroma FIFO
stream_kind            in     2      0 data word, 1 start marker, 2 end marker
stream_data            in     64     data word, or the start marker's record
credit_luma_words      out    7      luma FIFO words freed this cycle (read or skipped)
credit_chroma_words    out    6      chroma FIFO words freed this cycle
credit_luma_tile       out    1      one luma substream record freed
credit_chroma_tile     out    1      one chroma substream record freed
fit_request            out    1      block sums valid, one cycle
fit_sums               out    126    block sums
fit_response           in     1      parameters valid, one cycle
fit_params             in     54     parameters
out_valid              out    1      output beat
out_data               out    128    packed samples
out_tile               out    7      tile slot
out_chroma             out    1      chroma beat
out_last               out    1      last beat of the tile's luma or chroma
out_credit             in     1      the merge sent one of this lane's beats onward
=====================  =====  =====  ==========================================================

A start marker opens a substream record. Its ``stream_data[6:0]`` holds the tile slot. For chroma, ``stream_data[52:7]`` holds header bits 62 to 17 (the four seeds). Data words follow in order, and an end marker closes the record. A substream may have no data words. Each FIFO has 8 records, 80 luma words and 48 chroma words. The intake holds a word credit and a record credit for each FIFO, starting at those sizes.

The sums are packed as ``{Sxy_cr, Sy_cr, Sxy_cb, Sy_cb, Sxx, Sx}`` with ``Sx`` in bits 15:0, ``Sxx`` in 41:16, ``Sy_cb`` in 57:42, ``Sxy_cb`` in 83:58, ``Sy_cr`` in 99:84 and ``Sxy_cr`` in 125:100. The parameters are packed as ``{beta_cr, alpha_cr, beta_cb, alpha_cb}`` with ``alpha_cb`` in bits 11:0, ``beta_cb`` in 26:12, ``alpha_cr`` in 38:27 and ``beta_cr`` in 53:39.

The merge starts with two credits for each lane and returns one for each beat that it sends onward.

3. Lane units
=============

3.1 Stream buffer to decoders
-----------------------------

``rfd_stream_buffer`` serves each decoder a word stream. The ports towards ``rfd_rice_luma`` are given in the following table, and those towards ``rfd_rice_chroma`` are the same with ``chroma_`` in place of ``luma_`` and the seeds added.

=====================  =====  =====  ==========================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================================
luma_tile_valid        out    1      the head record is open, so its slot is known
luma_tile_tag          out    7      tile slot of the head record
chroma_tile_seeds      out    46     header bits 62 to 17 of the head chroma record
luma_word_valid        out    1      next word of the head record is available
luma_word              out    64     the word, zero past the record's end marker
luma_word_ready        in     1      decoder takes the word
luma_tile_done         in     1      decoder has read the tile's last code
=====================  =====  =====  ==========================================================

Past a closed record's last data word the buffer supplies zero words without limit. On ``luma_tile_done`` it drops the record's remaining words, returns their credits, frees the record, and serves the next record from its first word. Words already passed to the decoder beyond the last code are dropped by the decoder.

3.2 Decoders to reconstruction
------------------------------

``rfd_rice_luma`` sends 1024 residual pairs a tile in raster order to ``rfd_luma_recon``. ``rfd_rice_chroma`` sends 1024 residuals a tile, in substream order, to ``rfd_chroma_recon``. Their ports are given in the following table.

==========================  =====  =====  ==========================================================
Port                        Dir    Width  Function
==========================  =====  =====  ==========================================================
luma_residual_valid         out    1      pair valid
luma_residual_ready         in     1      pair taken
luma_residual_even          out    12     signed residual of the even column
luma_residual_odd           out    12     signed residual of the odd column
luma_residual_first         out    1      first pair of a tile
luma_residual_tag           out    7      tile slot
chroma_residual_valid       out    1      residual valid
chroma_residual_ready       in     1      residual taken
chroma_residual             out    12     signed residual, Cb and Cr alternating
chroma_residual_first       out    1      first residual of a tile
chroma_residual_tag         out    7      tile slot
chroma_residual_seeds       out    46     seeds, valid with the first residual
==========================  =====  =====  ==========================================================

A residual is the decoded e of the interface specification, saturated to the 12-bit signed range.

3.3 Luma buffer
---------------

The 256x64 luma buffer holds three tiles of averaged luma, 80 words each, at word addresses 0, 80 and 160. Averaged row i of a tile takes words 5i to 5i+4, sample j in bits 10j to 10j+9 of the 320-bit row. ``rfd_luma_recon`` writes and ``rfd_chroma_recon`` reads through one port in ``rfd_lane``. A write always wins, and a read waits. The luma side may start a tile only while fewer than three tiles are held. It reports each 16-row band written, and the chroma side reports each tile that it has finished.

3.4 Fit loop
------------

The fit loop of a lane runs from the cycle in which ``rfd_chroma_recon`` reconstructs the last sample of a block to the cycle in which it reconstructs the first sample of the next block. An assertion in ``rfd_chroma_recon`` holds it to 20 cycles, counting only cycles in which the lane is held neither by its output credits nor by missing stream words.

4. Top units
============

``rfd_intake`` has a fabric side and a core side joined by an 8-entry asynchronous FIFO. The fabric side registers the input, assigns lanes to headers, keeps the open state of each slot's two substreams, applies lane-enable changes and drives ``cmp_space``. Each FIFO entry carries the beat, its lane and a drop flag. The core side writes headers to the header SRAM, reads the header when a substream starts, enforces lengths, writes the markers and words to the lanes at up to one word a cycle for each lane, and counts errors. It returns to the fabric side, for each of the eight lane FIFOs, a Gray-coded count of words freed (read, skipped or dropped) and of records freed.

``rfd_fit_engine`` takes one request a cycle from the four lanes in round-robin order, and returns each result to the lane that asked. ``rfd_merge`` keeps a two-beat buffer for each lane, sends one beat a cycle in round-robin order, and counts completed tiles. ``rfd_regs`` holds the reg_clk front end, the handshake into core_clk and the register file.

5. Wrappers and unit ports at the top
=====================================

The wrappers have the ports given in the following table. Read data of both SRAM wrappers is valid in the cycle after the access and holds until the next access.

==================  ===================================================================================
Module              Ports
==================  ===================================================================================
rfd_sync            ``#(WIDTH)``, clock, data_in[WIDTH-1:0], data_out[WIDTH-1:0], three stages, no reset
rfd_clock_gate      clock, enable, scan_en, gated_clock
rfd_sram_128x64     clock, enable, write, address[6:0], write_data[63:0], read_data[63:0]
rfd_sram_256x64     clock, enable, write, address[7:0], write_data[63:0], read_data[63:0]
==================  ===================================================================================

``rfd_intake`` has the following ports besides the ``cmp_*`` ports of the top. Per-lane signals are packed vectors of four lanes, lane L in the L-th slice.

==========================  =====  =======  ==============  ===================================================
Port                        Dir    Width    Clock           Function
==========================  =====  =======  ==============  ===================================================
fabric_clk, core_clk        in     1                        clocks
fabric_reset_n              in     1        fabric_clk      path reset, either core or fabric reset, synchronized
core_reset_n                in     1        core_clk        path reset, either core or fabric reset, synchronized
lane_enable_mask            in     4        core_clk        requested enables, stable between writes
lane_enable_write           in     1        core_clk        pulse when LANE_ENABLE is written
lane_enable_pending         out    1        core_clk        STATUS bit 0
lane_enable_active          out    4        core_clk        STATUS bits 7:4
tile_complete               in     1        core_clk        pulse from the merge per completed tile
busy                        out    1        core_clk        a tile is outstanding
error_length                out    1        core_clk        pulse per length error
error_protocol              out    1        core_clk        pulse per protocol error
stream_valid                out    4        core_clk        lane stream ports of section 2
stream_chroma               out    4        core_clk
stream_kind                 out    8        core_clk
stream_data                 out    256      core_clk
credit_luma_words           in     28       core_clk
credit_chroma_words         in     24       core_clk
credit_luma_tile            in     4        core_clk
credit_chroma_tile          in     4        core_clk
==========================  =====  =======  ==============  ===================================================

The intake has a parameter ``LANES`` (3 or 4). The lane-enable reset value and the enable masks are limited to the lanes present.
