Runs r12 and r13: parasitics for new nets, clock sizing by lateness, and the threshold swap stage
===============================================================================================

Both runs take r8's routed database through the ECO stage, the threshold swap stage and the final
stage. They aim at r11's two open items: five loads at 351.4 ps of slew behind a repeater that the
ECO stage's repair had placed on a net without parasitics, and a clock insertion delay of 356.3 ps.

Changes against r11
-------------------

- Parasitics. The ECO stage read the extracted SPEF and set no parasitics source, so the repair
  timed every net that it made or changed as a bare pin load (EST-0027, "no estimated parasitics").
  The stage now sets placement estimates as the source. Nets that the repair touches are estimated
  again, and all others keep their extracted parasitics. In a probe on r8's routed database, an
  untouched register clock pin kept its arrival exactly through a whole electrical repair.
- Clock sizing. On r11 no gate size lowered the latest arrival: with ``ICGx5p33DC`` lane 1 came
  2.4 ps earlier on the stage's extraction, but ``u_lb5``'s clock pin, then 0.5 ps behind it, came
  1.1 ps later through the trunk's extra load, to 353.2 ps against lane 1's 352.6 ps before. The SRAM clock buffers now join the gates, and each
  cell takes the size that lowers the lateness summed over every clock pin later than 340 ps.
- Splits. A split buffer now stands beside the leaf buffer that it relieves, not at the far group's
  centre, so that the parent's net keeps its length.
- Threshold swap stage (88b6db5, new, between the ECO stage and the final stage). It swaps cells on
  the paths under 5 ps of setup slack for their SLVT twins, which differ only in the threshold layers,
  while the worst hold slack stays at 3 ps or more. The wires and the ECO stage's extraction stay valid.

Run r12
-------

The ECO stage of f1b25dc gave the clock buffers of ``u_lb0`` and ``u_lb5`` ``BUFx12f`` and lane 1's
gate ``ICGx6p67DC``:

    u_gate_lane1/u_icg: ICGx6p67DC_ASAP7_75t_SL, lateness 1995.6 ps, latest 350.7 ps, before 3857.7 ps and 352.6 ps

It split leaves 36, 22, 4 and 27 of lane 0 (10, 8, 7 and 5 registers). Repair found 96 slew misses
(97 buffers), 14 setup endpoints (15 cells resized) and 331 hold endpoints (233 hold buffers), and 24
far loads got a repeater. Detailed routing took 57 minutes at 12 threads (peak 32.6 GB) and ended
clean after 15 iterations. The new routing cost setup, and the swap stage recovered it with one cell:

    after the ECO: worst slack max -1.8 worst slack min 6.6
    u_read_ports1/_34426_: AO22x1_ASAP7_75t_L to AO22x1_ASAP7_75t_SL, u_read_ports1/gradient_port_q[560]$_DFF_P_/D at 7.2 ps
    after 1 swaps: worst slack max 7.2 min 6.6

The figures below come from the flow's extraction of the final database. The electrical probe
is the one that reproduces r11's sign-off figures exactly (351.4 ps at ``place30909/A``).

=======================================  ======================  ======================
item                                     r11 (sign-off)          r12 (flow extraction)
=======================================  ======================  ======================
setup at SS                              +9.0 ps                 +7.2 ps
hold at FF                               +2.3 ps                 +6.6 ps
worst input slew at SS                   351.4 ps, 5 over 320    308.2 ps, none over
inputs over 280 ps at SS                 54                      4
clock insertion / skew at SS (own)       356.3 / 62.5 ps         354.7 / 68.9 ps
latest lane 1 register, SRAM clock pin   355.7 / 345.4 ps        345.0 / 344.9 ps
clock-pin slew at TT                     52.1 ps                 80.7 ps, 7 pins over 60
=======================================  ======================  ======================

The slew misses are gone. The same five loads of ``u_read_ports0`` remain the slowest inputs, at 293
to 308 ps. Lane 1's latest register is 10.7 ps earlier, and the SRAM pins are within 0.1 ps of it.

The latest clock pins are now the seven registers that the split of leaf 4 moved to
``clkbuf_split_eco_2``, at 348.9 to 354.7 ps with 83.1 ps of slew at SS. Standing beside the leaf
buffer, 38.9 um from the group, the new buffer's net reached it with more slew than the whole leaf had
before the split (52.8 ps). Why the new net is so slow was not read further. The same group carries
the TT miss. Leaf 4 was at 52.8 ps at SS before the split, under the TT limit,
and so was leaf 27 (55.8 ps). Splits are needed only near the TT limit of 60 ps, about 64 ps at SS
(r8's worst leaf: 65.1 ps at SS, 60.8 ps at TT), so from d5df400 only leaves over 58 ps at SS are
split. r12 was not taken to a whole sign-off run.

Run r13
-------

r13 repeats r12 with the ECO stage of d5df400, which splits only the leaves over 58 ps at SS. Leaves
36 and 22 of lane 0 were split (10 and 8 registers), and leaves 4 and 27 stayed whole. The sizes came
out as in r12. Repair found 96 slew misses (97 buffers), 14 setup endpoints (15 cells resized) and 327
hold endpoints (231 hold buffers), and 24 far loads got a repeater. Detailed routing took 57 minutes
at 12 threads (peak 32.3 GB) and ended clean after 13 iterations (113,126, 45,170, 44,317, 4,812,
1,092, 423, 234, 143, 80, 44, 21, 21, 0). The swap stage found no endpoint under 5 ps.

    after the ECO: worst slack max 7.3 worst slack min 9.0
    round 0: 0 endpoints under 5.0 ps

The whole run gave SIGNOFF PASS, and every one of the project's own scripts passes:

    SIGNOFF PASS demosaic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass  clock/insertion: 347.2 ps at u_line_buffer/u_lb5/u_macro/clk, limit 350 ps
    pass  clock/skew: 61.3 ps, from 285.9 ps at u_read_ports1/gradient_port_q[383]$_DFF_P_/CLK, limit 80 ps

=======================================  ======================  ======================
item (sign-off unless marked)            r11                     r13
=======================================  ======================  ======================
setup at SS                              +9.0 ps                 +7.3 ps
hold, worst of SS, TT and FF             +2.3 ps (FF)            +9.0 ps (FF)
slew over 320 ps, every corner           5 pins at SS, 351.4 ps  none, 285.3 ps worst
clock-pin slew at TT                     52.1 ps                 55.0 ps
port skew at SS                          17.5 ps                 20.5 ps
clock insertion / skew at SS (own)       356.3 / 62.5 ps         347.2 / 61.3 ps
read ports (own)                         +9.0 ps, 0 negative     +7.3 ps, 0 negative
utilization, SLVT share (own)            51.0%, 23.7%            51.0%, 23.7%
static IR drop, VDD / VSS                2.98% / 1.57%           2.98% / 1.55%
power on the workload at SS              125.8 mW                125.7 mW
scan shift, four-state reset (own)       9 of 9, pass            9 of 9, pass
=======================================  ======================  ======================

The latest clock pins are now ``u_lb5``'s and ``u_lb0``'s (347.2 and 346.9 ps), then lane 1 (345.5
ps). The worst setup path is r12's, from the raw window into lane 1's read ports. signoff/pending
holds no row.

Margins are thin. The insertion delay is 2.8 ps under its limit, VDD drop 0.02 points, and setup
7.3 ps. Lane 1's latest register moved by up to 4 ps between runs that changed nothing in its tree
(r8 to r11), from the routing alone. The tree stage still builds the tree with no margin to the
insertion limit, and only the ECO stage's sizing brings it under. The signed-off database starts
from r8's routed database, whose stage inputs match this commit's scripts; no clean checkout was
built from synthesis to the GDS in one sitting for this run.

The layout picture of r13's final database, with M6 and M7 drawn, is ``route_r13.png``.
