==========================================
Hamilton-RFD Interface Specification
==========================================

.. Interface of rfd_top at its ports and registers

1. Overview
===========

The reference-frame decompressor accepts compressed tiles on the compressed input, decodes them in ``LANES`` lanes (four unless stated) and returns 10-bit samples on the pixel output. A tile holds 64x32 luma samples and 32x16 samples each of Cb and Cr. The 544-bit display bus crosses the block through one register stage on fabric_clk. A register port on reg_clk holds the lane enables, the format word and the error counts.

This document gives everything that is seen at the ports. The reference model in ``model/`` implements sections 4 to 6 bit for bit.

2. Clocks and resets
====================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Their periods are given in the following table.

=============  ==========  ==========  =========================================
Clock          func        shift       Ports timed against it
=============  ==========  ==========  =========================================
core_clk       0.943 ns    10 ns       ``pix_*``
fabric_clk     1.000 ns    10 ns       ``cmp_*``, ``disp_in_*``, ``disp_out_*``
reg_clk        5.000 ns    10 ns       ``reg_*``
=============  ==========  ==========  =========================================

2.2 Resets
----------

Each clock has an active-low reset (``core_rst_n``, ``fabric_rst_n``, ``reg_rst_n``). Each reset input is synchronized by three flops into every domain that it clears or whose port it holds. Every flop of the block resets synchronously. The effect of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - Clears
     - Ports held while active
   * - core_rst_n
     - decompression path on both clocks, configuration registers, error counters, ``TILES_DONE``
     - ``cmp_ready``, ``reg_ack`` and ``pix_valid`` low
   * - fabric_rst_n
     - decompression path on both clocks
     - ``cmp_ready`` and ``pix_valid`` low
   * - reg_rst_n
     - register handshake on both clocks
     - ``reg_ack`` low

A core or fabric reset loses every tile in flight. The header-valid state of every slot is cleared, so the fabric must send a new header for each tile after either reset. Payload for a slot without a valid header is dropped (section 4.5). Errors of beats that the intake still holds when a core or fabric reset takes hold are not counted. The pass-through stage has no reset, so no reset disturbs the display bus.

The configuration registers are cleared by ``core_rst_n`` alone. The register side takes a core reset from a three-flop synchronizer on reg_clk. Edge 1 below is the first rising edge of reg_clk at which its first stage holds the reset, which is the first edge after ``core_rst_n`` falls, or the next one when the fall meets an edge. The register side acts on the reset at edge 4, and an access that has not been acknowledged by then is met by it. ``reg_ack`` stays low from edge 4, and such an access is carried out once after the reset ends and only then acknowledged. An access acknowledged at edge 3 or earlier was carried out before the reset, so a read returns the state from before the reset. If its ``reg_ack`` falls at edge 1 or later, the access is carried out once more after the reset without a second acknowledge, so a write keeps its value. A handshake whose ``reg_ack`` falls before edge 1 is finished before the reset, which clears the register as usual.

``TILES_DONE`` counts every tile delivered at the pixel output. A tile is delivered when the last of its luma and chroma beats is taken. The count is cleared by ``core_rst_n`` alone. A fabric reset alone leaves it at its count, and it counts on from there as the tiles sent again are delivered. A tile whose last beat is taken as a fabric reset takes hold, at the fourth rising edge of core_clk after ``fabric_rst_n`` falls (the fifth when the first synchronizer stage misses the change), is delivered and counted. That edge is the last at which ``pix_valid`` can be high. A tile lost to a reset is never counted. After a fabric reset alone, ``TILES_DONE`` therefore reads the number of tiles delivered since the last core reset.

Every reset must be held low for at least 16 periods of reg_clk (80 ns). This covers three synchronizer stages in the slowest domain, the clearing of every pipeline, and one full register handshake. The resets may be asserted and released in any order and at any time relative to each other and to traffic. Each port is held from at most the sixth rising edge of its own clock after a reset input falls, which covers three synchronizer stages and two registers. The first cycle after a reset ends may carry a transfer on any port whose ready or acknowledge is then high.

3. Ports
========

The ports of ``rfd_top`` are listed in the following table. Inputs are sampled and outputs change on the rising edge of the named clock.

======================  =====  ======  ============  ==================================================
Port                    Dir    Width   Clock         Function
======================  =====  ======  ============  ==================================================
core_clk                in     1                     core clock
fabric_clk              in     1                     fabric clock
reg_clk                 in     1                     register port clock
core_rst_n              in     1       async         core reset, active low
fabric_rst_n            in     1       async         fabric reset, active low
reg_rst_n               in     1       async         register reset, active low
cmp_valid               in     1       fabric_clk    compressed beat valid
cmp_ready               out    1       fabric_clk    compressed beat accepted when high with valid
cmp_data                in     128     fabric_clk    header word or payload
cmp_tile                in     7       fabric_clk    tile slot
cmp_header              in     1       fabric_clk    beat is a header
cmp_chroma              in     1       fabric_clk    payload beat is chroma
cmp_last                in     1       fabric_clk    last payload beat of a substream
cmp_space               out    8       fabric_clk    room in each lane FIFO, registered
pix_valid               out    1       core_clk      output beat valid
pix_ready               in     1       core_clk      output beat accepted when high with valid
pix_data                out    128     core_clk      packed samples
pix_tile                out    7       core_clk      tile slot of the beat
pix_lane                out    2       core_clk      lane that decoded the tile
pix_chroma              out    1       core_clk      beat holds chroma
pix_last                out    1       core_clk      last beat of the tile's luma or chroma
disp_in_data            in     512     fabric_clk    display read data in, south
disp_in_side            in     32      fabric_clk    display sideband in, south
disp_out_data           out    512     fabric_clk    display read data out, north
disp_out_side           out    32      fabric_clk    display sideband out, north
reg_req                 in     1       reg_clk       access request
reg_we                  in     1       reg_clk       write when high
reg_addr                in     12      reg_clk       byte address
reg_wdata               in     32      reg_clk       write data
reg_ack                 out    1       reg_clk       access done
reg_rdata               out    32      reg_clk       read data, valid with reg_ack
scan_en                 in     1       all           scan shift enable
scan_in                 in     16      all           chain inputs
scan_out                out    16      all           chain outputs
======================  =====  ======  ============  ==================================================

The display bus has a latency of exactly one fabric_clk cycle: ``disp_out_data`` and ``disp_out_side`` after edge t equal ``disp_in_data`` and ``disp_in_side`` sampled at edge t.

4. Compressed input
===================

4.1 Beats
---------

A beat is transferred at a rising edge of fabric_clk at which ``cmp_valid`` and ``cmp_ready`` are both high. ``cmp_ready`` may fall at any time. The fabric holds a beat until it is taken. A header beat (``cmp_header`` = 1) carries the header word of slot ``cmp_tile`` in ``cmp_data[63:0]``. ``cmp_data[127:64]``, ``cmp_chroma`` and ``cmp_last`` are ignored on a header beat. A payload beat carries 128 bits of its substream, and ``cmp_chroma`` names the substream (0 luma, 1 chroma).

4.2 Header word
---------------

The header word has the fields given in the following table. Seeds are used for the first chroma block of the tile.

=========  ======  =============  ===========================================================
Bits       Width   Field          Meaning
=========  ======  =============  ===========================================================
8:0        9       luma_beats     length of the luma substream in beats
16:9       8       chroma_beats   length of the chroma substream in beats
26:17      10      cb_alpha_seed  signed, Cb alpha is ``cb_alpha_seed * 4``
39:27      13      cb_beta_seed   signed, Cb beta is ``cb_beta_seed * 2``
49:40      10      cr_alpha_seed  signed, Cr alpha is ``cr_alpha_seed * 4``
62:50      13      cr_beta_seed   signed, Cr beta is ``cr_beta_seed * 2``
63         1       reserved       ignored
=========  ======  =============  ===========================================================

The longest legal substreams are 432 luma beats and 216 chroma beats (every code an escape).

4.3 Tile slots and order
------------------------

A tile starts with its header beat. Its two substreams follow as payload beats with the same ``cmp_tile``, and each substream ends with a beat that has ``cmp_last`` = 1. The slot opens at the header and stays open for each substream until that substream's ``cmp_last`` beat. A slot may carry a new header once both substreams have ended.

The fabric may interleave payload beats of different substreams at any beat. The substreams that go to one lane FIFO must arrive in header order, each ended before the next begins. Each lane pairs its n-th luma substream with its n-th chroma substream, so the two FIFOs of a lane must receive the same tiles in the same order.

4.4 Lane assignment
-------------------

Each accepted header is assigned to the next enabled lane in round-robin order of header arrival (lane 0, 1, 2, 3, then 0 again, skipping disabled lanes). After a core or fabric reset and after every change of the enabled set, the next header goes to the lowest enabled lane. A header that is dropped (section 4.5) is assigned no lane.

A write to ``LANE_ENABLE`` is held pending (``STATUS.enable_pending`` = 1) until no tile is outstanding, and it then takes effect. A tile is outstanding from its accepted header until its last output beat, luma or chroma, has left the pixel output. The change is applied on the fabric side of the intake, from the fabric side's own count of outstanding tiles, so a header accepted in the same cycles is counted. A write of zero is ignored and leaves ``LANE_ENABLE`` unchanged. Bits of absent lanes are ignored and read zero, and a write that enables no present lane is ignored.

While a change is pending, a header accepted around the time that the last outstanding tile leaves the pixel output goes either to the next lane of the old set or to the lowest lane of the new one, and no port shows which. A fabric that needs each tile's lane, to pick its ``cmp_space`` bit or to keep each lane FIFO's substreams in header order, must therefore send no header while a change is pending. It learns this from software, which sees ``STATUS.enable_pending``.

4.5 Length enforcement and errors
---------------------------------

Every substream is made exactly as long as its header states. The cases that break the rules are listed in the following table. A length error is counted once for each substream, however many beats it adds or lacks, at its ``cmp_last`` beat. A protocol error is counted once for each dropped beat or header. A dropped payload beat has no other effect, even when it carries ``cmp_last``. Dropped beats count as read for ``cmp_space``.

=======================================================  ====================================================  ============
Case                                                     Outcome                                               Counter
=======================================================  ====================================================  ============
more beats than the header states                        beats past the length are dropped up to ``cmp_last``  ERR_LENGTH
``cmp_last`` before the header's length                  the missing words read as zero in the lane            ERR_LENGTH
payload for a slot with no open substream of its kind    beat dropped                                          ERR_PROTOCOL
header for a slot with either substream open             header dropped, slot unchanged                        ERR_PROTOCOL
payload for a slot that is not the open one of its FIFO  beat dropped                                          ERR_PROTOCOL
=======================================================  ====================================================  ============

An overlong substream stays open until its ``cmp_last`` beat. A header with a length of zero still needs a ``cmp_last`` beat, which lies past the length and is therefore dropped and counted as a length error.

An error is counted at the rising edge of core_clk after the core side of the intake takes the beat that shows it. In an idle intake that is the sixth or seventh rising edge of core_clk after the fabric_clk edge that accepts the beat. A beat waits in the intake while the lane FIFO of a beat ahead of it is full, so a count can come any time later.

A tile whose codes read past the end of its substream decodes the missing bits as zeros. A tile whose codes end early leaves the rest of its substream unread. Either way the next tile of the lane starts at its own first word, so a corrupt tile affects only its own samples.

4.6 Flow control
----------------

Each lane has a luma FIFO of 40 beats and a chroma FIFO of 24 beats. ``cmp_space[2L]`` belongs to lane L's luma FIFO and ``cmp_space[2L+1]`` to its chroma FIFO. Bits of absent lanes are low.

``cmp_space[i]`` is a registered output. It is high after a rising edge only if FIFO i has room for nine more beats than have been accepted for it before that edge, and at most two substreams of it are ended but not yet fully decoded. A fabric that follows the flag must obey one rule: a payload beat for FIFO i may be sent in a cycle only if ``cmp_space[i]`` was high at one of the three rising edges before it. Under this rule no beat ever waits at ``cmp_ready`` for a full FIFO, whatever the order of substreams. The rule allows the fabric to register the flag and its valid. The fabric knows each tile's lane from the round robin of section 4.4, which also gives what it must do while a lane-enable change is pending.

A fabric that ignores ``cmp_space`` is held by ``cmp_ready`` instead, and is decoded correctly as long as it sends each lane's tiles in header order, each tile's luma substream and then its chroma substream before the next tile of that lane. Other orders can fill a FIFO with beats that the lane cannot take before it has the chroma behind them, which stops the input.

5. Decoding
===========

5.1 Bit order and Rice codes
----------------------------

A substream is a string of bits. Beat b contributes bits ``cmp_data[0]`` to ``cmp_data[127]`` in that order, after every bit of beat b-1. A Rice code with parameter k is read as follows.

1. Count the ones before the first zero, up to 16. This is the prefix q.
2. If q is less than 16, skip the zero and read k suffix bits. The mapped residual is ``m = q * 2^k + suffix``.
3. If q is 16, no zero follows. Read 11 bits as m (an escape).

Suffix and escape fields are read least significant bit first. The residual is ``e = m / 2`` for even m and ``e = -(m + 1) / 2`` for odd m.

5.2 Adaptation
--------------

Each Rice state holds k in 0 to 8. After each code, k changes by the following rule, and stays in range.

- If q is 2 or more (escapes included), k increases by one, up to 8.
- If q is 0, k is above 0 and m is less than ``2^(k-1)``, k decreases by one.
- Otherwise k is unchanged.

Luma has two states, one for even columns and one for odd columns, each starting at k = 3 for every tile. Chroma has one state for Cb and one for Cr, each starting at k = 2 for every tile.

5.3 Luma
--------

The luma substream holds 2048 codes in raster order (row 0 left to right, then row 1). The prediction of sample (r, c) is given in the following table.

============================  ========================
Sample                        Prediction
============================  ========================
r = 0, c = 0                  512
r = 0, c > 0                  Y(0, c - 1)
r > 0                         Y(r - 1, c)
============================  ========================

The reconstructed sample is ``Y = clip(prediction + e, 0, 1023)``.

The averaged luma of chroma position (i, j) is ``X(i, j) = (Y(2i, 2j) + Y(2i, 2j+1) + Y(2i+1, 2j) + Y(2i+1, 2j+1) + 2) >> 2``.

5.4 Chroma
----------

The chroma substream holds 1024 codes. It is ordered by 8x8 block in raster order (blocks 0 to 3 cover chroma rows 0 to 7, blocks 4 to 7 rows 8 to 15), within a block by position in raster order, and at each position a Cb code then a Cr code.

Each block has parameters alpha and beta for each component. Block 0 takes them from the header seeds. Every later block takes them from the fit of the block before it (section 5.5). The prediction of a sample with averaged luma X is::

    P = clip(((alpha * X + 128) >>> 8) + beta, 0, 1023)

and the reconstructed sample is ``C = clip(P + e, 0, 1023)``. ``>>>`` is an arithmetic shift, which rounds towards minus infinity.

5.5 Fit
-------

For each block the lane forms six sums over its 64 positions: ``Sx`` (16 bits) and ``Sxx`` (26 bits) of X, and for each component ``Sy`` (16 bits) of C and ``Sxy`` (26 bits) of X times C. The engine computes::

    D = 64 * Sxx - Sx * Sx
    N = 64 * Sxy - Sx * Sy

If D is less than 4096, alpha is 0. Otherwise ``alpha = sat((N * 256) / D, -2048, 2047)``, with the quotient truncated towards zero. Then::

    beta = sat((256 * Sy - alpha * Sx + 8192) >>> 14, -16384, 16383)

Alpha is a signed 12-bit value with 8 fraction bits. Beta is a signed 15-bit integer. With alpha 0, beta is the rounded mean of C.

6. Pixel output
===============

6.1 Beats
---------

A beat is transferred at a rising edge of core_clk at which ``pix_valid`` and ``pix_ready`` are both high. Once raised, ``pix_valid`` and the beat stay unchanged until the beat is taken.

A luma row of 64 samples is 640 bits, sample c in bits 10c to 10c+9, and is sent as five beats, bits 0 to 127 first. A chroma block is 64 pairs in raster order, Cb of position p in bits 20p to 20p+9 and Cr in bits 20p+10 to 20p+19 of 1280 bits, sent as ten beats. A tile is 160 luma beats and 80 chroma beats. ``pix_last`` is high on the 160th luma beat and on the 80th chroma beat of the tile.

6.2 Order
---------

The luma beats of a tile leave in order, and so do its chroma beats. Each lane's tiles leave in the order in which the lane received them, separately for luma and chroma. Luma of a later tile may leave before chroma of an earlier one, since luma runs up to three tiles ahead. The order between luma and chroma beats of one lane, and between lanes, is free. ``pix_tile`` and ``pix_lane`` identify every beat.

7. Register port
================

7.1 Handshake
-------------

An access is a four-phase handshake on reg_clk. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is high. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds both until ``reg_req`` is low. The master lowers ``reg_req``, the block lowers ``reg_ack``, and the next access may start in the following cycle. ``reg_ack`` stays low while the core or register reset is active.

7.2 Register map
----------------

The registers are listed in the following table. Addresses are byte addresses of 32-bit words. Reads of other addresses return zero, and writes to them are ignored.

=======  ===============  ====  ===============  =========================================================
Address  Name             Type  Reset            Contents
=======  ===============  ====  ===============  =========================================================
0x000    ID               RO    0x52464401       block identifier and version
0x004    LANE_ENABLE      RW    all lanes        [3:0] requested lane enables, reads the last value taken
0x008    STATUS           RO    see below        [0] enable_pending, [7:4] active enables, [8] busy
0x00C    FORMAT           RO    0x040A2040       [7:0] luma tile width 64, [15:8] height 32,
                                                 [23:16] sample depth 10, [31:24] ``LANES``
0x010    ERR_LENGTH       RW1C  0                [15:0] length errors, saturating
0x014    ERR_PROTOCOL     RW1C  0                [15:0] protocol errors, saturating
0x018    TILES_DONE       RO    0                [31:0] tiles completed, wrapping
=======  ===============  ====  ===============  =========================================================

``STATUS.busy`` is high while any tile is outstanding. A write to an error counter clears it whatever the data. An error that occurs in the cycle of the clearing write is counted after the clear.

7.3 Concurrent requests
-----------------------

Software accesses and internal events can meet on a register. The outcome of each case is given in the following table.

==============================================  =====================================================
Case                                            Outcome
==============================================  =====================================================
LANE_ENABLE written while a change is pending   the newer value replaces the pending one
error in the cycle of a counter clear           the counter reads 1 afterwards
core reset during any phase of an access        the access is carried out after the reset (section 2.2)
register reset during an access                 ``reg_ack`` is not given, a write may or may not have been carried out, and the reset itself changes no register
==============================================  =====================================================

8. Scan
=======

In shift mode ``scan_en`` is high, the three resets are held high and the three clocks run at 100 MHz from one tester clock. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The 16 chains have equal length within one flop. In functional mode ``scan_en`` must be low, and ``scan_out`` is then undefined.
