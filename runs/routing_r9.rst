Runs r9 and r10: clock corrections and repair in the ECO stage
===============================================================

r9 takes r8's routed database through the ECO stage of 6149c33 and the final stage. It was not taken
to a whole sign-off run, because the flow's own extraction and the project's clock check already
showed it worse than r8.

Changes against r8
------------------

The port budgets count from the register nearest the mean clock arrival, which the SDC chooses when it
is read. The ECO and final stages read the SDC before the parasitics, so the choice was made on bare
wires (``u_line_buffer/capture_q[291]`` with the slow corner alone, a port-select register with both
corners), and on the extracted wires that register's clock came 16.5 ps before the mean. Read after
the SPEF, the SDC chooses ``u_read_ports0/gradient_port_q[663]`` with the slow corner alone, the
register that sign-off chose, and a window register with both corners. On r8's final database, with
both corners as in the flow:

    SDC before the SPEF:  input external delay 703.1 ps, worst slack max 3.7
    SDC after the SPEF:   input external delay 719.6 ps, worst slack max -9.2

Both stages now read the SDC after the extraction. The other changes were aimed at r8's open items:

- Setup repair no longer clones gates, and the electrical repair runs again after hold repair, for
  the cloned ``NOR2x1`` that drove seven select inputs at 345 ps.
- Hold repair keeps the setup margin, for the hold buffers on the stem of ``rgb_out_ready``.
- Each buffer one level above the leaves that stood more than 15 um from the centre of its leaves
  was moved there (15 buffers, up to 77.8 um), for lane 1's late registers.
- Each leaf whose slowest clock pin was over 50 ps at SS was split at the widest gap between its
  registers (10 leaves, 1 to 10 registers moved to a new buffer 26 to 39 um from the old one), for
  the clock-pin slew at TT.

Results
-------

The tree corrections were made on the extracted database, after the SPEF was read, so the repair
that followed still saw the old clock arrivals. Hold repair found 443 endpoints and inserted 498
buffers (RSZ-0064 as before). Detailed routing took 89 minutes at 12 threads (peak 32.8 GB) and ended clean
after 14 iterations (113,276, 45,432, 43,774, 4,587, 1,040, 457, 216, 134, 104, 44, 36, 30, 30, 0).

    after the ECO: worst slack max -27.5 worst slack min -22.8
    ECO kept: worst miss -27.5 ps against -125.6 ps routed

=======================================  ======================  ======================
item (flow extraction, SS setup, FF)     r8                      r9
=======================================  ======================  ======================
setup                                    -9.2 ps (1)             -28.7 ps, 16 pins
hold                                     +3.7 ps                 -22.8 ps, 100 pins
clock insertion / skew at SS             351.7 / 59.2 ps         365.2 / 74.0 ps
read ports negative                      0 of 124                1 of 124 (-5.1 ps)
utilization, SLVT share                  51.0%, 23.7%            51.0%, 23.7%
=======================================  ======================  ======================

(1) r8's final database with the SDC read after the SPEF; sign-off read -9.9 ps.

The setup misses are again ``rgb_out_ready`` into the output queue, now through four hold buffers.
All four were already in the routed database, from the global-route stage's repair, and two of them
(``hold44526`` and ``hold38284``) stand on the stem. The path then reaches a ``BUFx6f`` that drives 57 loads over 63 fF,
and the ``NAND2x2`` behind it took 154.7 ps, most of it the wire from that buffer.

The hold misses are scan inputs of the raw-green window and lane 1's gradient registers, launched
from lane 1's registers (the worst at 187.0 ps against a capture at 234.5 ps at FF). The trees
changed after hold repair had timed them. The latest register is now in lane 0's read ports
(``u_read_ports0/gradient_port_q[486]``, 365.2 ps). On the placement estimate the moves had brought
the latest register 9.4 ps earlier (408.5 to 399.1 ps), and on the routed wires the insertion delay
grew by 13.5 ps instead.

What followed
-------------

The leaf splits did what they were for. With the TT Liberty on r9's extraction the slowest clock pin
is 52.7 ps (``clknet_leaf_22_lane_clk_0``), where the same measurement on r8 gives 60.8 ps, the
sign-off figure.

The moves of the upper buffers are taken out of the ECO stage again, and the splits stay. A larger
change to the tree belongs in the tree stage, where repair and global routing see it. The ECO stage
keeps the SDC order, the repair without cloning and the electrical repair after hold, and takes out
any new hold buffer on the net of an input port or with less setup slack than the margin, leaving the
hold miss to a buffer at its own pin (run r10).

Run r10
-------

r10 takes r8's routed database through the ECO stage of 8747631: r9's stage without the moves. Its
repair ran as r9's (96 slew misses and 94 buffers, 62 setup endpoints and 48 cells resized, 443 hold
endpoints and 498 hold buffers), and the new rule took out no hold buffer, since both on the stem of
``rgb_out_ready`` came from the global-route stage. Detailed routing stopped at its limit of 20
iterations with one marker left (113,490, 44,977, 44,841, 4,705, 1,058, 344, 164, 85, 38, 37, 11, 11,
then 1 for nine iterations), an M3 spacing between ``u_read_ports1/_14289_`` and VSS at (78.1, 129.6) um.

    after the ECO: worst slack max -1.2 worst slack min -9.5
    ECO kept: worst miss -9.5 ps against -125.6 ps routed

=======================================  ======================  ======================
item (flow extraction, SS setup, FF)     r9                      r10
=======================================  ======================  ======================
setup                                    -28.7 ps                -1.2 ps
hold                                     -22.8 ps                -9.5 ps
clock insertion / skew at SS             365.2 / 74.0 ps         365.0 / 71.8 ps
slowest clock pin at TT                  52.7 ps                 52.2 ps
read ports                               -5.1 ps, 1 negative     +6.5 ps, 0 negative
router markers                           0                       1
=======================================  ======================  ======================

The insertion delay is the same as r9's, at the same register, so the splits, not the moves, made it.
At TT the latest leaf is ``clknet_leaf_59_lane_clk_0``, whose parent net
(``clknet_3_1__leaf_lane_clk_0``) also feeds the split leaves 57 and 58, from which only 3 and 1
registers went to new buffers 38.2 and 36.7 um away. Each new buffer hangs on the parent's net by a
wire of about that length, and leaf 59's latest register moved from 271.8 ps on r8 to 295.3 ps at
TT. A split is worth its load on the parent only for a large group, and its buffer should not lengthen
the parent's net. r10's database was not taken to the final stage or to a
sign-off run, and the next ECO run starts again from r8's routed database, with the rules of 5a0c624 (hold
buffers on an input port's net) and 7792011 (no split for a group under 5 registers).

Not done: no whole sign-off run on r9 or r10. r10's ECO log was overwritten when the stage was started
again by mistake and stopped at once; the figures above were read from it during the run.
