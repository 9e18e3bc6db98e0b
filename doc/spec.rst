Demosaic engine specification
=============================

The block ``demosaic`` is the X-Trans demosaic engine of a camera processor's image pipe. It takes raw
pixels of one stripe under a 6x6 X-Trans colour filter, two per cycle, and returns demosaiced RGB
pixels at the same rate. It is one flat ASAP7 hard macro with a 1.0 GHz pixel clock ``clk``, eight
single-port SRAMs, and a serial configuration ring on its own clock ``ring_clk``. The camera processor
carries two instances, one per image pipe.

The block has two lanes. Lane 0 handles the even column of each pixel pair and lane 1 the odd column,
so the block accepts two raw pixels and returns two RGB pixels in every cycle. That is 2.0 Gpixel/s,
which covers 40-Mpixel bursts at 40 frames/s (1.6 Gpixel/s). One lane would give only 1.0 Gpixel/s, and
three lanes would need 8-pixel SRAM words and partial groups at the end of a 1,024-pixel line, so the lane
count is fixed at two and the trial synthesis is used to reduce cells, not lanes.

Samples
-------

Raw samples and results are 14-bit unsigned integers (0 to 16383). Every mean of two values rounds half
up, that is ``floor((a + b + 1) / 2)``, also for negative sums. Every final colour value is clamped to
0 to 16383. Intermediate values are wide enough that nothing else is lost. The reference model
implements exactly the rules below.

Frame geometry
--------------

A frame is H rows of W pixels. W is the stripe width from the configuration, a multiple of 4 from 16 to
1,024. Rows and columns are counted from the frame's first pixel. The input arrives in raster order as
pairs (y, x) and (y, x+1) with x even.

Every output pixel is computed from a full window of real samples. The output frame is therefore the input
frame cropped by 4 rows at the top and bottom and by 4 columns at the left and right: output pixel (y, x)
exists for 4 <= y <= H-5 and 4 <= x <= W-5, and an H x W input gives (H-8) x (W-8) outputs. Neighbouring
stripes must overlap by 8 columns. Nothing is padded or mirrored. A frame needs at least 9 rows to give
an output row. The output is sent in raster order as pairs (y, x), (y, x+1) with x even, lane 0 first.

Colour filter and phase
-----------------------

The pattern table holds 36 colour codes ``pattern[i][j]`` for i, j in 0 to 5: 0 red, 1 green, 2 blue
(3 is illegal). The colour of pixel (y, x) is ``pattern[(y + row_phase) mod 6][(x + col_phase) mod 6]``.
The reset table is the canonical X-Trans pattern:

=====  ===  ===  ===  ===  ===  ===
row     0    1    2    3    4    5
=====  ===  ===  ===  ===  ===  ===
0       G    B    G    G    R    G
1       R    G    R    B    G    B
2       G    B    G    G    R    G
3       G    R    G    G    B    G
4       B    G    B    R    G    R
5       G    R    G    G    B    G
=====  ===  ===  ===  ===  ===  ===

Any table of codes 0 to 2 is legal. The algorithm below is defined for every legal table, including
tables that lack pairs or colours near a centre.

Algorithm
---------

Positions around a centre pixel are offsets (dr, dc) with dr down and dc right. ``col(dr, dc)`` is the
colour at that offset and ``raw(dr, dc)`` the raw sample. The four directions are H = (0, 1),
V = (1, 0), D1 = (1, 1) and D2 = (1, -1), in that order.

Green, first pass
~~~~~~~~~~~~~~~~~

Green is computed at every pixel from the 7x7 raw neighbourhood (offsets -3 to 3).

At a green centre (``col(0, 0)`` is 1) green is the raw sample.

Green estimate of a direction u. On the positive side, the nearest green is the first t in 1, 2, 3 with
``col(t u)`` green; on the negative side the first t with ``col(-t u)`` green. The positive port reads the
positive nearest green, else the negative nearest green, else the centre. The negative port reads the
negative nearest green, else the positive nearest green, else the centre. The estimate is the mean of the
two port values. The canonical table always has both within distance 2.

Gradient of a direction u. A candidate pair is (a, k) with a = (ar, ac) inside the 7x7 neighbourhood,
k of 1 or 2, and b = a + k u also inside. It is a same-colour pair when ``col(a) = col(b)`` and, for
k = 2, ``col(a + u)`` differs from ``col(a)``, so that b is the nearest sample of a's colour along u.
The candidates are ordered by the key ``((2 ar + k ur)^2 + (2 ac + k uc)^2, k, ar, ac)``, ascending: the
pair whose midpoint is nearest the centre comes first, then the shorter pair, then raster order of a.
The gradient sums ``|raw(a) - raw(b)|`` over the first P = 6 same-colour pairs in that order. A direction
with fewer than 6 pairs repeats its last pair until there are 6 terms, and a direction with none uses the
pair (centre, centre), whose terms are zero. The canonical table has at least 12 pairs in every direction
and phase.

Green at a non-green centre. The directions are ordered by gradient, ties broken in the order H, V, D1,
D2. Green is the mean of the estimates of the first two directions.

Red and blue, second pass
~~~~~~~~~~~~~~~~~~~~~~~~~

Red and blue are computed at each output pixel from the 3x3 neighbourhood of raw and green samples. The
eight neighbours are taken in the fixed order N (-1, 0), W (0, -1), E (0, 1), S (1, 0), NW (-1, -1),
NE (-1, 1), SW (1, -1), SE (1, 1), numbered 0 to 7.

For red and for blue: if the centre has that colour, the result is the centre's raw sample. Otherwise
the first two neighbours of that colour in the fixed order are used, and the difference ``raw - green``
is taken at each. The result is the centre green plus the mean of the two differences, clamped. With one
such neighbour the result is the centre green plus its difference, clamped, and with none it is the
centre green. The green output is the centre green. The canonical table always has two of each colour
among the neighbours of a non-matching centre.

Output format
~~~~~~~~~~~~~

Each output pixel is 42 bits, {R, G, B} with R in bits 41:28, G in 27:14 and B in 13:0.

Configuration
-------------

The configuration is written over the serial register ring (``ring_sdi``, ``ring_shift``,
``ring_update``) on ``ring_clk``. Its fields and status are listed in the interface description.

An update is checked for legality in the ring domain, before anything is stored. A legal update is
stored in the held copy and sent to the ``clk`` domain, where it becomes the pending copy. An illegal
update (a stripe width outside 16 to 1,024, a phase above 5 or a colour code of 3) sets the status flag
``cfg_error`` and changes nothing, so the pending copy always holds the last legal configuration.

The pending copy is copied once into the frame copy when the first pair of a frame (``pix_in_sof``) is
accepted. Everything that depends on the configuration (line length, crop, output markers, the raw read
ports, the red and blue read ports) is decided at the front of the pipeline from the frame copy and
travels down the pipeline with its pair. A frame therefore uses one configuration throughout, whatever
updates arrive while it is in flight, and the last pairs of one frame never see the next frame's
configuration. An update that reaches the pending copy in the same cycle as a frame start applies from
the next frame.

After ``rst_n`` the frame copy holds the reset configuration, and pairs accepted before the next frame
start are accepted and dropped. Input data is used only from a frame start on.

Line length and markers
~~~~~~~~~~~~~~~~~~~~~~~

The line length is W from the frame copy, not ``pix_in_eol``. The column of each accepted pair counts up
by 2 from 0 and wraps to 0 after W - 2, when the row counts up by 1. An accepted ``pix_in_sof`` always
restarts at row 0 and column 0, even in mid-line, and the outputs already in flight still leave. An
accepted pair of a frame whose ``pix_in_eol`` differs from (column = W - 2) sets the sticky status flag
``line_error``. Pairs dropped before the first frame start are not checked.

``rgb_out_sof`` marks the output pair (4, 4) and ``rgb_out_eol`` marks the last pair of each output line,
(y, W - 6).

Pipeline
--------

The window shifts and the line-buffer SRAMs are accessed only when an input pair is accepted. Every later
stage carries a valid bit and runs freely, so outputs drain without further input. Output backpressure
freezes every stage at once.

While the datapath is in reset, the valid bit and the output flags of every stage are clear. After the
reset a stage's valid bit is set only while the stage holds a pair accepted after the reset, so no stage
reports a pair before the first such pair reaches it, and each accepted pair leaves the green stage
exactly once. The unit testbench of the frame control checks this rule, because the block's ports do not
show a stray valid bit in the green stage: it only writes a green-row word that the frame's first row
writes again before it is read.

When raw pair (c, c+1) of row r is the newest in the raw window, lane 0 computes green at centre
(r-3, c-3) and lane 1 at (r-3, c-2), and the chroma stage computes output pair (r-4, c-4), (r-4, c-3).
The raw window holds rows r-6 to r and columns c-6 to c+1. The raw-green window holds rows r-5 to r-3 and
columns c-5 to c-2. No output needs an input pair later than the one that completes it, so the latency
does not depend on what the input does afterwards.

=====  =================================================================
cycle  stage (counted from the clock edge that accepts the pair)
=====  =================================================================
0      input register
1      raw window column (pair c, c+1), raw read-port addresses ready
2      raw read-port registers
3      absolute differences, estimates
4      gradient sums
5      two lowest gradients
6      green result (centres c-3, c-2)
7      raw-green window column
8      red and blue read-port registers
9      colour differences, means
10     red and blue results
11     output register (pair c-4, c-3)
=====  =================================================================

Latency is counted in clock edges from the edge that accepts the pair holding the last raw pixel an
output needs, to the edge that loads the output register. The output is on the port from just after that
edge, and a consumer samples it first one edge later. The design latency is 11 cycles, against a bound of
15 without backpressure. The pair that an output (y, x), (y, x+1) needs last is (y + 4, x + 4), (y + 4, x + 5).

The configuration-dependent decisions are made ahead of the window, from the frame copy and the position
of the pair, so that the raw read-port addresses are registered in the same edge that shifts the pair
into the window. The red and blue read-port selections and the output flags travel with the pair.

Backpressure
~~~~~~~~~~~~

The output queue holds up to three output pairs, the output register and two behind it. One registered
advance enable freezes every stage, the input register and ``pix_in_ready`` included, in the cycle after
the queue holds two or more pairs, and releases them in the cycle after it holds fewer. The advance enable
is high during the reset, so that the registers behind the clock gates see the edges that reset them. The
raw line-buffer and green-row SRAMs are accessed
only in cycles in which the pipeline advances. Their read data is captured in the cycle after the read,
on the ungated clock and by a registered read-issued flag, into a register that the freeze does not hold;
the pipeline then takes it from a second register. Without backpressure the queue holds at most one pair
and the block sustains two pixels per cycle.

Memories
--------

============  ================  ====================================================================
instances     macro             contents
============  ================  ====================================================================
u_lb0..u_lb5  fakeram_256x64    raw rows r-1 to r-6, four 14-bit pixels a word, address = column / 4
u_gb0, u_gb1  fakeram_256x128   raw and green of rows r-4 and r-5, four 28-bit pairs a word
============  ================  ====================================================================

Each set is a cascade: SRAM k's read data of a word, by way of the window that uses it, is SRAM k+1's
write data for that word, and SRAM 0 takes the newest row. The write data is taken from the four newest
columns of the raw window (or of the raw-green window), which hold exactly the completed word when it is
written. A word serves two pairs. In a line at full rate, the pair that completes a word issues a read in
every SRAM, and the next pair issues the write of the completed word, so every SRAM does one access in
every cycle and all reads of a word come before any write of it. The read is for the word after the next
one, because the read data passes a capture register and a second register before the window takes it. A raw
word holds columns 4a to 4a+3 of a row. A green word holds the green pairs of input pairs 4a and 4a+2,
that is green columns 4a-3 to 4a, with column -3 and -2 taken from the end of the previous row.

The read data ``rd_out`` is undefined after a cycle without ``ce_in``, which is why it is captured in
the cycle after the read. The macros have one timing view only (typical) and carry a 10% derate.

Clocks, resets and modes
------------------------

==========  ========================  ==============  ===============  ===============================
clock       port                      period (func)   period (shift)   sinks
==========  ========================  ==============  ===============  ===============================
clk         clk, southwest corner     1.0 ns          10 ns            datapath registers, all SRAMs
ring_clk    ring_clk, south edge      10 ns, async    10 ns            ring-domain registers
==========  ========================  ==============  ===============  ===============================

``clk`` may run at a longer period, and may stop except while ``ring_rst_n`` is low. The block keeps
its state. An update that has not reached the pending copy when ``clk`` stops reaches it when ``clk``
runs again, and ``busy`` stays set until then.

Both resets are synchronous and active low.

``rst_n`` is sampled by a register on ``clk``. The datapath is in reset from the edge after the first edge
that samples ``rst_n`` low, to the edge after the first that samples it high. Its minimum length is
2 ``clk`` cycles. It clears every valid bit, the output queue, the advance enable, the position counters,
the frame copy (to the reset configuration), the line-buffer and green-buffer access state and
``line_error``. It does not touch SRAM contents, the ring domain or the ``clk`` side of the configuration
crossing. ``pix_in_ready`` falls at the first edge that samples ``rst_n`` low. The output pair on offer
then stays for one cycle, and a transfer at the next edge completes. ``pix_in_ready`` and
``rgb_out_valid`` are low while the datapath is in reset. A pair accepted at the first edge that samples
``rst_n`` low is dropped by the reset. The first pair can be accepted at the edge after the first edge
that samples ``rst_n`` high.

``ring_rst_n`` is a synchronous reset of the ring domain: the ring registers, held copy, status and the
ring side of the crossing take their reset values at every ``ring_clk`` edge that samples it low, and
``ring_shift`` and ``ring_update`` are ignored at those edges. It also reaches the ``clk`` side of the
crossing (request synchronizer, acknowledge toggle and pending copy) through a two-stage synchronizer in
the ``clk`` domain, so that both toggles restart from zero together and the pending copy returns to the
reset configuration. ``rst_n`` never touches that state, so an update accepted while ``rst_n`` is asserted
reaches the pending copy. Its minimum length is 2 ``ring_clk`` cycles and 4 ``clk`` cycles, because the
``clk`` side needs about 3 ``clk`` cycles to clear its acknowledge toggle before the ring samples it
after the release. The datapath keeps running with its frame copy, and the next frame start loads the
reset configuration.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at 10 ns). Scan is
full, with nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``, so that no chain changes
clock. Flip-flops are replaced by scan flip-flops and stitched by location after placement. The clock
gates are ICG cells with their test enable on ``scan_en``.

Clock gates
~~~~~~~~~~~

Each lane has its own clock gate for its read-port, gradient, green and chroma registers, enabled by the
advance enable or the reset. A third gate serves the shared pipeline registers after the window. The
window, the input register and the port-select registers are enabled per register. The SRAM capture
registers, the output queue and the control registers run on the ungated clock.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring domain holds the send copy stable and toggles a request. The request crosses into ``clk`` by a
two-stage synchronizer. When the synchronized request differs from the acknowledge toggle, the ``clk``
side loads the pending copy from the send copy and toggles the acknowledge, which crosses back by a
two-stage synchronizer. A legal update that arrives while a transfer is in flight replaces the held copy
and is sent when the transfer ends, so the last legal update always wins. ``line_error`` crosses into the
ring domain by its own synchronizer.

With ``clk`` at 1.0 ns, an accepted update reaches the pending copy within 2 ``ring_clk`` cycles plus
3 ``clk`` cycles, or within 4 ``ring_clk`` cycles plus 3 ``clk`` cycles if it arrives while a transfer is
in flight. Bit 0 of the ring reads ``busy`` as 0 within 6 ``ring_clk`` cycles of the last update.

Units
-----

==================  =========================================================================
module              contents
==================  =========================================================================
demosaic            top: units, lane clock gates, port wiring
frame_control       input handshake, reset register, position counters, frame copy, output flags
ring_regs           serial ring, held and send copies, status, both sides of the crossing
line_buffer         input register, word packing, six SRAMs in cascade, read capture
raw_window          7 rows x 8 columns x 14 bits, shifted two columns per accepted pair
port_select         per lane: read-port addresses and red and blue selections, ahead of the window
read_ports          per lane: 48 gradient ports, 8 estimate ports and the centre, registered
gradient            per lane: 24 absolute differences, 4 sums, estimates, two lowest gradients
green_interp        per lane: green result
green_buffer        green-row packing, two SRAMs in cascade, read capture
rgb_window          3 rows x 4 columns x 28 bits and the red and blue read ports of both lanes
chroma_interp       per lane: differences, means, sums, clamp
out_queue           output register, queue and advance enable
sram_256x64         wrapper of fakeram_256x64
sram_256x128        wrapper of fakeram_256x128
clock_gate          wrapper of the ICG cell
sync_cell           two-stage synchronizer
==================  =========================================================================

Floorplan
---------

The outline is frozen: a core of 267.138 x 177.93 um (4,947 sites by 659 rows) inside a 2.16 um margin,
so a die of 271.458 x 182.25 um, 49,473 um2, under the specification's goal of 49,500 um2. It was sized
from the netlist at the RTL freeze, with 14,686 um2 of cells, 173 um2 of taps and 7,022 um2 of macros at
46% utilization, in a rectangle 1.5 times as wide as it is tall. Placement repair then adds about a fifth
to the cell area.

The floorplan stage fails where a netlist leaves 46% by more than half a point in this core. Half a point
is 238 um2, or 1.6% of the standard-cell area. Synthesis changes that leave the RTL alone have moved the
cell area by up to 1.0% (the trial netlist against the frozen one, and a netlist whose names were
changed during synthesis), so a larger change comes from the RTL or the cell mapping and calls for a new floorplan
rather than a denser or emptier core. The die goal leaves no room to grow the outline.

The data flow runs from west to east. The six line-buffer SRAMs stand in two columns of three on the west
side. Column A is flush with the west edge and faces east (mirrored), column B faces west, and the
line-buffer logic sits in the channel between them. Column A puts all of its spare height into one gap at
mid-height, at least 11 um tall, where the raw input pins and the input register sit, because M4, the
layer of the west pins, is blocked under the macros. The raw window, read ports and green units fill the
middle. The two green-row SRAMs stand east of centre, facing each other across the channel that holds the
raw-green window and the chroma units, and the output queue sits between the east SRAM and the east
edge, beside the RGB output pins. Every macro has a 2 um keep-out, and the mouths of the two SRAM
channels carry soft blockages so that global routing does not overflow there.

================  ======  ============================================================================
pins              edge    place
================  ======  ============================================================================
pix_in_*          west    in column A's gap
rgb_out_*         east    over the height of the green-row SRAMs
clk, rst_n        south   at the southwest corner, in the line-buffer channel
ring_*, scan_*    south   along the rest of the south edge, each chain's pins near its strip
================  ======  ============================================================================

Power
~~~~~

Rails run on M1 and M2, straps on M5 and M6 at a 5.4 um pitch, and a mesh on M8 and M9 whose M9 straps
are the block's supply pins. M7 carries narrow straps under the M9 straps, which join M6 to M8, and
signals. The SRAMs' M4 supply pins join the M5 straps that cross them. For static IR drop each 256x64
macro counts 3 mW and each 256x128 macro 5 mW.

Clocking
~~~~~~~~

``clk`` enters at the southwest corner, where the processor's clock spine ends, and must reach about
8,600 registers and the eight SRAMs within an insertion delay of 350 ps and a skew of 80 ps at SS.
Placement puts the raw window beside the input register in column A's gap, and the read ports, gradient
units and the second pass east of it, so the registers' centroid lies at about (167, 71) um, east of the
window. The tree is therefore centred there rather than on the window.

A trunk of three SLVT ``BUFx24`` buffers, with wide wires and double spacing on M6 and M7, runs
north from the pin and then east to that centroid. The wires are three times the minimum width rather
than twice, because ASAP7 forbids an M6 or M7 width that is an even multiple of the minimum. The two
lane gates and the pipeline gate stand at the trunk's end, beside a root buffer that drives the ungated registers, so that each of the four trees starts one cell
after the trunk. The tree builder then builds each tree from SLVT buffers, in clusters of up to 30 sinks
within 30 um. A gate whose tree arrives earlier than the latest tree by a buffer delay or more gets delay
buffers ahead of it. The SRAM clock pins are disconnected while the trees are built, so that the tree
builder does not put them on a macro tree of their own. Each then gets a leaf buffer of its own beside
the pin, fed from the net that feeds the nearest leaf buffer of the ungated tree.

The tree is corrected once more on the routed database, from extracted parasitics. Each clock gate
and each SRAM clock buffer takes the size that gives the least lateness, summed over the register and
SRAM clock pins later than 340 ps. The gated trees are balanced again with delay buffers ahead of
their gates. A leaf whose slowest clock edge at SS is over 58 ps, near the TT limit of 60 ps, is split
at the widest gap between its registers, and a far group of at least five registers gets a buffer of
its own beside the leaf buffer, so that the parent's net keeps its length.

The scan enable is buffered after the tree, so that no net drives more than 16 SE pins or spreads
over more than 24 um of half-perimeter. Larger nets are split by position into groups, each behind a
buffer at its centre.

Scan chains are stitched by location, eight strips of ``clk`` flip-flops from west to east and one chain
of the ``ring_clk`` flip-flops, none of which ends on a synchronizer's first stage.

Margins
~~~~~~~

Each stage builds to the limit less a margin, so that the spread that later stages and other runs add
cannot take the final layout over the limit. The margins come from the spread recorded between stages and
between runs of the same design.

=======================  ========  ========  ==================================================================
figure                   limit     margin    spread it covers
=======================  ========  ========  ==================================================================
clock insertion at SS    350 ps    10 ps     routing alone moved lane 1's latest register by 4 ps (r8 to r11),
                                             and the ECO stage's sizing and splits moved the latest clock pin
                                             by 9 ps (356.3 ps in r11, 347.2 ps in r13)
setup slack at SS        0 ps      10 ps     the same routed database read +3.7 ps or -9.2 ps with the SDC read
                                             before or after the SPEF (r8), and the ECO stage moved the worst
                                             path between +9.0 ps and +7.3 ps over r11 to r13
hold slack at FF         0 ps      5 ps      the ECO stage moved the worst hold path between +2.3 ps and
                                             +9.0 ps over r11 to r13
clock-pin slew at TT     60 ps     5 ps      the leaves over 58 ps at SS reached 60.8 ps at TT before they
                                             were split (r8)
static IR drop per rail  3%        1%        the top level's own drop from its bumps to the block's M9 pins
=======================  ========  ========  ==================================================================

The tree stage builds the tree to an insertion delay of 340 ps and a TT clock-pin slew of 55 ps on its
own, and the ECO stage only mends the last few paths. The block takes 2% of the 3% IR-drop limit, 12.6 mV
of the 0.63 V supply, and leaves 1% to the levels above, whose drop adds to the block's.
