Demosaic interface
==================

The block has a raw pixel input on its west edge, an RGB output on its east edge, a serial configuration
ring and the scan ports on its south edge, and the pixel clock and reset at its southwest corner. This
manual gives what is seen at the ports and in the ring registers. The algorithm, the pipeline and the
resets are described in the Demosaic engine specification.

Ports
-----

==============  =====  =====  ==========  ======  =====================================================
port            dir    width  clock       edge    function
==============  =====  =====  ==========  ======  =====================================================
clk             in     1      (clock)     SW      pixel clock, 1.0 GHz, may stop or run slower
rst_n           in     1      clk         S       datapath reset, synchronous, active low
pix_in_valid    in     1      clk         W       a raw pair is offered
pix_in_ready    out    1      clk         W       the block takes the offered pair at the next edge
pix_in_data     in     28     clk         W       raw pair, even column in bits 13:0, odd in 27:14
pix_in_sof      in     1      clk         W       the pair is the first of a frame
pix_in_eol      in     1      clk         W       the pair is the last of a line
rgb_out_valid   out    1      clk         E       an RGB pair is offered
rgb_out_ready   in     1      clk         E       the consumer takes the offered pair at the next edge
rgb_out_data    out    84     clk         E       RGB pair, lane j = {R, G, B} in bits 42j+41 to 42j
rgb_out_sof     out    1      clk         E       the pair is the first of an output frame
rgb_out_eol     out    1      clk         E       the pair is the last of an output line
ring_clk        in     1      (clock)     S       ring clock, 100 MHz, asynchronous to clk
ring_rst_n      in     1      ring_clk    S       ring reset, synchronous, active low
ring_sdi        in     1      ring_clk    S       ring serial data in
ring_shift      in     1      ring_clk    S       shift the ring by one bit
ring_update     in     1      ring_clk    S       apply the ring's configuration fields
ring_sdo        out    1      ring_clk    S       ring serial data out
scan_en         in     1      both        S       scan shift enable, low in functional mode
scan_in         in     9      see below   S       scan chain inputs
scan_out        out    9      see below   S       scan chain outputs
==============  =====  =====  ==========  ======  =====================================================

Chains 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``) are clocked by ``clk`` and chain 8 by ``ring_clk``.
The scan flip-flops of the kit have an inverting output, so a bit leaves a chain of n flip-flops inverted
when n is odd.

Timing budgets
~~~~~~~~~~~~~~

At SS, 0.63 V and 100 C, in functional mode, counted from the mean clock arrival at the port registers:

================================  ===============  ================
ports                             input delay      output delay
================================  ===============  ================
pix_in_*, rgb_out_*, rst_n        400 ps           500 ps
ring_*                            4 ns             4 ns
scan_*                            40% (1)          40% (1)
================================  ===============  ================

(1) Of the period of the chain's own clock: ``clk`` for chains 0 to 7 and ``scan_en``, ``ring_clk`` for
chain 8 and ``scan_en``. In shift mode both clocks run at 10 ns and every port has 40% of the period. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. All outputs come straight from flip-flops.

Pixel streams
-------------

Both streams use valid/ready: a pair is transferred at a rising edge of ``clk`` at which valid and ready
are both high. The block never makes ``pix_in_ready`` depend on ``pix_in_valid`` in the same cycle, and
holds ``rgb_out_valid``, ``rgb_out_data`` and the markers unchanged from the edge that raises
``rgb_out_valid`` until the edge that transfers the pair. The producer may withdraw or change an offered
pair that was not taken.

Input pairs arrive in raster order. ``pix_in_sof`` marks the first pair of a frame and ``pix_in_eol``
the last pair of each line. The line length comes from the configured stripe width, never from
``pix_in_eol``. Output pairs leave in raster order over the cropped frame, rows 4 to H-5 and columns 4 to
W-5; ``rgb_out_sof`` marks pair (4, 4) and ``rgb_out_eol`` the last pair of each output line.

Without backpressure the block accepts a pair in every cycle and an output pair leaves 11 cycles after the
acceptance edge of the last input pair it needs, counted to the edge that loads the output register. The
bound is 15 cycles. When ``rgb_out_ready`` is low the queue fills, and one cycle after it holds two pairs
every stage freezes and ``pix_in_ready`` falls. At most one more pair enters the queue after that, so no
output is lost, and the pipeline restarts one cycle after the queue drops below two pairs.

Configuration ring
------------------

The ring is a 90-bit shift register on ``ring_clk``. At an edge with ``ring_shift`` high the ring takes
``ring_sdi`` into bit 89 and moves every bit down by one, and ``ring_sdo`` shows bit 0. A write therefore
shifts 90 bits, bit 0 first. While ``ring_shift`` is low, bits 2:0 load the live status at every edge, so
the status leaves first when shifting starts. A status change shows in bits 2:0 one ``ring_clk`` cycle
after it happens. After ``ring_rst_n`` the ring holds the reset configuration and a zero status.

=======  ==========  =====  =================================================================
bits     field       reset  meaning
=======  ==========  =====  =================================================================
0        busy        0      an accepted update has not yet reached the clk domain (read only)
1        cfg_error   0      the last update was refused as illegal (read only)
2        line_error  0      a pair's pix_in_eol disagreed with the stripe width (read only)
11:3     width_4     256    stripe width / 4, legal 4 to 256 (16 to 1,024 pixels)
14:12    row_phase   0      added to the row before mod 6, legal 0 to 5
17:15    col_phase   0      added to the column before mod 6, legal 0 to 5
89:18    pattern     (1)    pattern[i][j] in bits 18 + 2(6i + j) + 1 to 18 + 2(6i + j)
=======  ==========  =====  =================================================================

(1) The canonical X-Trans table of the specification. Codes are 0 red, 1 green, 2 blue; 3 is illegal.

An edge with ``ring_update`` high and ``ring_shift`` low checks bits 89:3. If they are legal they become
the held copy, ``cfg_error`` clears and ``busy`` sets. With ``clk`` at 1.0 ns the configuration reaches
the pending copy in the ``clk`` domain within 2 ``ring_clk`` cycles plus 3 ``clk`` cycles, or within
4 ``ring_clk`` cycles plus 3 ``clk`` cycles if it arrives while a transfer is in flight, and bit 0 reads
``busy`` as 0 within 6 ``ring_clk`` cycles of the last update. If they are illegal, ``cfg_error`` sets
and the held and pending copies keep the last legal configuration. The pending copy applies from the next
accepted ``pix_in_sof``.

``line_error`` sets at the ``clk`` edge that accepts the pair, is sticky until ``rst_n``, and is seen in
the ring two or three ``ring_clk`` cycles after it sets.

Where requests meet
-------------------

=========================================================  ================================================
case                                                       outcome
=========================================================  ================================================
ring_shift and ring_update at the same edge                the shift is done and the update is ignored
update while an earlier update is still crossing           the held copy takes the newer one; it is sent
                                                           when the first transfer ends, so the last
                                                           legal update wins
update reaching the pending copy in the cycle of an        the frame uses the old pending copy, the new one
accepted pix_in_sof                                        applies from the next frame
pix_in_sof after an update and before busy reads 0         the frame uses the old configuration or the
                                                           update throughout (with updates in a row, any
                                                           one of them)
update while a frame is in flight                          the frame keeps its configuration to its last
                                                           output; only the next frame start applies it
illegal update                                             cfg_error sets; nothing else changes
update while rst_n is asserted                             crosses as usual; the next frame start after the
                                                           reset applies it
rst_n alone                                                pix_in_ready falls at the first edge that
                                                           samples rst_n low; the output pair on offer then
                                                           stays for one cycle, and a transfer at the next
                                                           edge completes; the other outputs in flight are
                                                           dropped; frame copy returns to the reset
                                                           configuration; the next frame start loads the
                                                           pending copy, which rst_n never touches
pair offered at the first edge that samples rst_n low      accepted and dropped by the reset
ring_rst_n alone                                           ring, held copy, status and the crossing (pending
                                                           copy included) return to reset values; the frame
                                                           in flight keeps its configuration and the next
                                                           frame start loads the reset configuration;
                                                           line_error is not cleared, and bit 2 shows it
                                                           again from the third ring_clk edge that
                                                           samples ring_rst_n high
ring_shift or ring_update while ring_rst_n is low          ignored
pix_in_eol on a pair that is not the last of the width     line_error sets; the data is used by the
                                                           configured width
no pix_in_eol on the last pair of the width                line_error sets; the next pair starts a new line
pix_in_sof in mid-line                                     the frame restarts at row 0, column 0; the
                                                           interrupted line gives no rgb_out_eol
pairs before the first pix_in_sof after rst_n              accepted and dropped
rgb_out_ready low at a line or frame end                   the last pairs wait in the queue with their
                                                           markers; nothing is lost or repeated
=========================================================  ================================================

Reset lengths
-------------

``rst_n`` must be low for at least 2 ``clk`` cycles. ``ring_rst_n`` must be low for at least 2
``ring_clk`` cycles and for at least 4 ``clk`` cycles, so ``clk`` must run while it is low. The first
pair can be accepted at the edge after the first edge that samples ``rst_n`` high, and the ring takes
``ring_shift`` and ``ring_update`` from the first edge that samples ``ring_rst_n`` high.
