Run r16: tree stage variants toward the insertion margin
========================================================

r16 runs the tree stage on r14's placed database with changed copies of the tree script, at 4 threads,
and takes the best variant through global route. It reads every ``clk`` register and SRAM clock pin
with ``arrival_max_rise`` at SS, as ``make check-clock`` does, which repeats r14's 347.2 ps and 61.3 ps
on r14's final database. Nothing of it is in the flow yet.

Cause
-----

On r14's final database the latest pin, ``u_lb5``'s clock at 347.2 ps, spends 108 ps in the trunk
(82 ps in its three buffers), 147 ps in the root and five tree levels, and 66 ps in its SRAM feed. The
nearest leaf of the ungated tree is 70 um from the pin, so the SRAM buffer hangs on a net whose driver
is about 75 um away: 30 ps of wire and 96 ps of slew at the buffer. Lane 1's latest register reaches its
leaf over 51 ps of wire on a net that drives 15 leaf buffers. Per sink, the final arrival is 23 to 73 ps
earlier than the tree stage's estimate, mostly because the stage times the trunk as a single-width M5
wire, so the stage's latest sink is not the final one.

Variants
--------

==============================================================  ===============  ===================
tree stage                                                       latest / skew    ps
==============================================================  ===============  ===================
r14's script                                                     408.5 / 70.8     as r14
SRAMs over 40 um from a leaf fed from the net one level up       408.5 / 70.8     u_lb5 361.1
split leaf-parent nets of 12 or more leaves or over 60 um        397.7 / 67.3     9 nets split
SRAM branch buffer, with the splits and two trunk buffers        390.4 / 61.7     chosen (V10)
the same with lane 1's gate sized at the tree stage              392.5 / 67.7     worse
==============================================================  ===============  ===================

===================================  ===========  ===========
global route                         V10          r14
===================================  ===========  ===========
latest sink (ps)                     384.0        386.3
skew (ps)                            102.9        81.9
worst clock-pin slew at SS (ps)      152.1        89.2
u_lb5 (ps)                           348.4        376.5
setup after repair (ps)              -111.0       -176.7
hold after repair (ps)               +0.5         +3.6
===================================  ===========  ===========

V10 brings the bulk of the tree about 25 ps earlier, but its latest sink moves to a slow lane 0 leaf,
skew grows, and after the tree stage's own repair setup reads -13.3 ps (r14: +19.3 ps) on
``rgb_out_ready`` into the output queue, since the pipeline tree now ends 21 ps early. The final figure
needs detailed routing and the ECO stage, which were not run, so the variant is not adopted.
