Run r11: port stems, far loads and clock gates in the ECO stage
===============================================================

r11 takes r8's routed database through the ECO stage of 184fbe8, the final stage, the views, a whole
``signoff run`` and the project's own scripts. Its changes aim at r8's open items, each from a reading
of r8's final database with the sign-off parasitics.

Changes against r10
-------------------

- ``rgb_out_ready``. On r8 the two hold buffers at the head of the port's stem took 24.5 ps at FF
  against 55.7 ps of hold slack behind them, and 62.7 ps at SS on the paths that missed setup by
  9.9 ps. Where the setup slack behind an input port's stem is under the margin, the stage now takes
  out the hold buffers at its head while the hold slack, less their delay at FF, stays over the margin.
- Slew. The electrical repair left ``u_read_ports0/_48116_/B2`` at 346.2 ps on the stage's own
  extraction of r8's routed database (331.8 ps at sign-off, 350.6 ps on r10), a select input 45 um
  from the ``BUFx5`` that drives it. The stage records every input over 280 ps before the repair, and
  each one whose net the repair leaves alone, on a net with three such inputs or fewer, gets a
  ``BUFx4f`` halfway to its driver.
- Clock insertion. With r8's sign-off parasitics, ``ICGx5p33DC`` in place of ``ICGx2`` for lane 1's
  gate brings the latest register from 351.7 to 347.0 ps, where ``u_lb5``'s clock pin becomes the
  latest. The stage now gives each clock gate the size that makes the latest arrival earliest on its
  own extraction.
- Detailed routing is held to 30 iterations instead of 20, and the final stage reads the parasitics
  again after the SDC, so that the port loads are timed.

In a probe on r8's routed database, ``remove_buffers`` stopped the incremental global route with
GRT-0703 on the joined net, and the first start of the stage stopped in the same way. Buffers are now
taken out by moving their loads to their input net.

The ECO stage
-------------

The stage took out ``hold44526`` and ``hold38284`` (52.3 ps of hold slack behind them on its own
extraction), and no other stem qualified. It recorded 116 inputs over 280 ps and gave 24 of them a
repeater, ``_48116_/B2`` among them. The gate sizing changed nothing: on the extraction of r8's routed
database each larger gate for lane 1 made ``u_lb5``'s clock pin later than lane 1's latest register
(353.2 against 352.6 ps with ``ICGx5p33DC``). The leaves 36, 22, 4 and 27 of lane 0 were split (10, 8,
7 and 5 registers moved, 33 to 39 um away). Repair then ran as on r10: 96 slew misses and 94 buffers,
14 setup endpoints and 30 cells resized, 442 hold endpoints and 496 hold buffers, and no hold buffer
under the setup margin. Detailed routing took 58 minutes at 12 threads (peak 32.7 GB) and ended clean
after 15 iterations (113,746, 44,607, 45,054, 4,343, 1,188, 405, 191, 76, 50, 50, 17, 13, 12, 12, 0).

    after the ECO: worst slack max 9.0 worst slack min 2.3
    ECO kept: worst miss 2.3 ps against -125.6 ps routed

Results
-------

The whole run gave SIGNOFF OPEN: 27 checks pass, and only ``electrical`` is open.

    SIGNOFF OPEN demosaic (not signed off): 27 passed; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 5 pins over; worst u_read_ports0/place30909/A 0.3514 ns (at most 0.32)
    open  clock/insertion: 356.3 ps at u_gradient0/difference_q[142]$_DFF_P_/CLK, limit 350 ps

=======================================  ======================  ======================
item (sign-off unless marked)            r8                      r11
=======================================  ======================  ======================
setup at SS                              -9.9 ps, 3 endpoints    +9.0 ps
hold, worst of SS, TT and FF             +3.7 ps                 +2.3 ps (FF)
slew over 320 ps at SS                   10 pins, 345.1 ps       5 pins, 351.4 ps
clock-pin slew at TT                     60.8 ps, 5 pins over    52.1 ps
port skew at SS                          17.8 ps                 17.5 ps
clock insertion / skew at SS (own)       351.7 / 59.2 ps         356.3 / 62.5 ps
read ports (own)                         +3.7 ps, 0 negative     +9.0 ps, 0 negative
utilization, SLVT share (own)            51.0%, 23.7%            51.0%, 23.7%
static IR drop, VDD / VSS                2.98% / 1.55%           2.98% / 1.57%
power on the workload at SS              125.7 mW                125.8 mW
scan shift, four-state reset (own)       9 of 9, pass            9 of 9, pass
=======================================  ======================  ======================

The worst setup path is now inside lane 0's read ports (``u_raw_window/window_q[600]`` to
``u_read_ports0/gradient_port_q[236]``), and ``rgb_out_ready`` is off the list.

Setup and hold pass at every corner in both modes, and the clock-pin slew at TT passes. Two items
remain open.

Slew. Five loads of one net exceed 320 ps at SS, worst ``u_read_ports0/place30909/A`` at 351.4 ps.
The net is driven by ``u_read_ports0/wire44640``, a ``BUFx2`` that the stage's first electrical
repair put at (36.0, 79.4) um, 31 to 66 um west of its five loads. The repair buffers a long net
along its route, and the new net had no parasitics in the stage's timing view, so neither the
repair after hold nor the repeater rule saw it. New nets need estimated parasitics before the last
electrical repair.

Insertion delay. The latest register is ``u_gradient0/difference_q[142]`` at 356.3 ps, in lane 0's
leaf 5. On the flow's extraction, which gave the same 351.7 ps as sign-off's on r8, leaf 5 (12
registers) spans 355.1 to 356.3 ps and leaf 4 reaches 354.5 ps. Both hang on
``clknet_3_2__leaf_lane_clk_0``, with their buffers at x = 12.7 and 35.5 um, and the split of leaf 4
hung ``clkbuf_split_eco_2`` on that net at x = 71.1 um. The parent's net grew by about 35 um and its
leaves came later, as in r10, although the group had 7 registers. Lane 1's latest leaf (43) went from
351.7 to 355.7 ps with no change to its tree, from the routing alone. A split buffer should stand
beside the leaf buffer that it relieves, so that the parent's net keeps its length, and the lane 1
tree needs about 10 ps of margin that only the tree stage can give.

Not done: the next ECO rules (parasitics for new nets before the last electrical repair, split buffers
beside their leaf buffers) were not written or run. The database of r11 is the best routed one so far
and goes to the hand-off views.

The layout picture of r11's final database, with M6 and M7 drawn, is ``route_r11.png``.
