Demosaic integration notes
==========================

The block is delivered as a hard macro for the camera processor's top level, which carries two
instances, one per image pipe. This note lists the views, the physical and timing facts that the top
level needs, and what the views leave out. Ports, budgets and the behaviour at the ports are given in
the Demosaic interface manual.

Views
-----

``make views`` writes them under ``build/views`` from the final database. The set below was last written
by run r17, the build of a clean checkout, which is signed off (see the README). No top level has read
these views yet.

=====================  =======================================================================
file                   contents
=====================  =======================================================================
demosaic.gds           layout, streamed with the platform's KLayout technology; the eight
                       fakeram cells are abstracts and stay empty
demosaic.lef           abstract: outline, pins, and obstructions over the occupied layers
demosaic_slow.lib      timing model at SS (0.63 V, 100 C), written in a session of its own
demosaic_typical.lib   timing model at TT
demosaic_fast.lib      timing model at FF
demosaic.v             final netlist, without supply pins
demosaic.spef          parasitics extracted with the platform's rules
demosaic_func.sdc      the block's functional constraints as read by the timer
=====================  =======================================================================

Each timing model is written from one corner's libraries only, since with several corners loaded the
fast view takes the slow clock-to-output times. The models are written from the constraints without the
SDC's input driver, which the top level supplies. With the driver, every arc from an input port, the
clock port's included, carried the driver's delay: on r2's database the fast model's clock-to-output
times were 6 ps longer. The hand-off SDC keeps the driver. The r2 figures below come from models
written with it.

Physical
--------

The die is 271.4 x 182.3 um, with a core of 267.1 x 177.9 um inside a 2.16 um margin. Signals use M2 to
M7 only. M8 and M9 carry the supply mesh, and the block's supply pins are its M9 straps (VDD and VSS at
a 21.6 um pitch), which the top level joins from above. Signal pins are on M4 (west and east edges) and
M5 (south edge). The pixel clock and reset pins stand at the southwest corner, where the processor's
clock spine ends.

For static IR drop the block's own analysis feeds the grid over its M9 straps. The drop limit of 3% per
rail is shared with the levels above, whose drop adds to the block's. The specification gives the block
2% and leaves 1% (6.3 mV) to the top level's feed of the M9 straps. On run r17 the block alone drops 2.98%
on VDD, at the line-buffer SRAM ``u_lb2``, and 1.55% on VSS, so VDD does not yet keep to its share and
leaves the top level almost none of the limit. The worst points are the three SRAMs of column A at the
west edge. Their VDD current reaches the mesh only at their east edge, where the first M9 VDD strap
stands, through up to 16 um of M6, while VSS is fed over their middle.

Clock
-----

``clk`` is a single pin with no clock divider or mux inside. The block's tree starts at the pin: an SLVT
trunk to the centroid of the registers, three clock gates and an ungated root there, and one tree under
each. The top level sees the block's insertion delay as the clock latency of its timing model, and
should balance its own clock to the block pin against it. On run r17 the models give clock-tree paths of
246 to 344 ps at SS, 198 to 289 ps at TT and 173 to 263 ps at FF, over both edges. ``ring_clk`` is asynchronous to ``clk`` and has
its own small tree.

Scan
----

Nine chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``ring_clk``, so no chain changes clock. The scan flip-flops invert, and a chain's output is its input
delayed by its length, inverted when the length is odd. ``make scan-shift`` traces each chain in the
final netlist and writes its order and length to ``build/check/simulation/scan_shift/chains.txt``.
