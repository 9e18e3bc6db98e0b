Run r8: trunk width, scan-enable groups and the ECO stage's tree balance
=========================================================================

r8 takes r5's placement through the tree stage of f117d74 and every later stage, then a whole
sign-off run. r8b ran the same tree stage with the wide leaves split as well, in parallel with r8 up
to global route, and was not routed.

Changes against r7
------------------

r7's sign-off run drew six M6.W.3 markers at the wire ends of the clock trunk. The deck forbids an M6
or M7 width that is an even multiple of the 32 nm minimum, and the trunk's rule was twice the
minimum. The trunk now takes three times the minimum on M6 and M7, with double spacing.

r7's 13 slew misses were SE pins under one scan-enable net of 30 pins, 29 fF of wire over
28 x 32 um. The buffer that the ECO stage's repair put at the net's driver saw 32 ps of slew at its
output, and the far pins 356 ps, since the routed wire ran on the thin lower layers where the
repair's estimate expected less. The tree stage now splits every net that reaches SE pins by
position, until each group holds at most 16 pins within 24 um of half-perimeter, and gives each
group a ``BUFx4f`` at its centre. On r5's placement that made 799 groups from 162 nets.

The ECO stage now measures each gated tree's mean arrival on the extracted parasitics and adds delay
buffers ahead of a gate whose tree is early against the latest tree's mean, as long as the tree's
latest register stays within the latest arrival of every other tree. On r5's routed database the
pipeline tree's mean was 295.5 ps against 326.8 ps, and its latest register 304.6 ps, so it would
get two buffers at 15 ps each, the step that r7's routed delay chains showed at SS.

Tree and global route
---------------------

===========================================  ==========  ==========  ==========
stage (SS setup, FF hold)                    r5          r8          r8b
===========================================  ==========  ==========  ==========
clock tree, after repair: setup (ps)         +1.4        +19.3       +20.3
clock tree, after repair: hold (ps)          -31.6       -40.5       -30.9
global route, before repair: setup (ps)      -557.3      -282.5      -362.0
global route, after repair: setup (ps)       -136.2      -176.7      -263.1
global route, after repair: TNS (ns)         -1.03       -1.58       -5.01
global route, after repair: hold (ps)        -35.5       +3.6        -56.9
clock pins over 60 ps at TT (GR)             --          70          2
===========================================  ==========  ==========  ==========

Global routing ended without overflow in both runs. Neither detoured an upper clock net: the largest
ratio of guide length to half-perimeter among nets above the leaves was 1.7 in r8 and in r8b, where
r5 had 2.6 (``clknet_4_0__leaf_clk_free``, 166 um of guide for 64 um). r6's detours therefore did not
come from the leaf split alone. The split brought the clock pins over 60 ps at TT from 70 to 2 on the
global-route estimate, but its worst path started from a launch clock 25 ps later (364.8 against
339.6 ps at a port-select register of lane 0) and ended 86 ps worse. r8 went on to detailed routing.

Where r7's insertion delay came from
------------------------------------

Of the 400 latest sinks on r7's final layout, 300 stand within 40 um of the southwest corner, beside
the clock pin, and the 400 earliest in the east (the raw-green window and the green-row buffer). The
southwest registers hang on eleven leaf buffers under one net of the ungated tree's fourth level
(``clknet_4_0__leaf_clk_free``), whose global route took 166 um of guide for 64 um of half-perimeter.
Its leaf buffers saw 162 to 183 ps of slew at their inputs. Swapping the net's driver for a
``BUFx24`` on the extracted parasitics made its registers 2.2 ps later, since the wire, not the
driver, limits that net.

Detailed route and ECO stage
----------------------------

Detailed routing of r8's global route took 83 minutes at 12 threads (peak 28.6 GB) and reached no
markers after 14 iterations (113,147, 44,893, 45,044, 4,934, 1,220, 495, 271, 148, 96, 66, 16, 14,
14, 0). The flow's extraction read -125.6 ps and -0.21 ns at SS, hold -2.6 ps at FF, and 8 data pins
negative. The worst path was a select-decode gate (AO221x1) of lane 0's read ports driving 35.9 fF
at 470.9 ps of slew, a slew miss that the global route stage's full reroute had left.

The ECO stage balanced the gated trees first:

    lane_clk_0: mean 310.4 ps against 328.2 ps, latest 339.7 ps against 352.6 ps, 0 delay buffers
    lane_clk_1: mean 328.2 ps against 328.2 ps, latest 352.6 ps against 345.5 ps, 0 delay buffers
    pipe_clk: mean 294.5 ps against 328.2 ps, latest 303.3 ps against 352.6 ps, 2 delay buffers

Its electrical repair found 96 slew misses (94 buffers, 9 cells resized), setup repair 26 endpoints
(35 cells resized) and hold repair 453 endpoints (455 buffers, RSZ-0064). Detailed routing of every
net took 95 minutes at 12 threads (peak 32.5 GB) and ended clean after 15 iterations (113,896,
45,843, 43,902, 4,885, 1,119, 550, 334, 233, 200, 173, 67, 30, 10, 10, 0).

    after the ECO: worst slack max 3.7 worst slack min 3.7
    ECO kept: worst miss 3.7 ps against -125.6 ps routed

===============================================  ==========  ===========  ==========
flow extraction (SS setup, FF hold)              setup (ps)  TNS (ns)     hold (ps)
===============================================  ==========  ===========  ==========
r7, after the ECO stage                          -43.8       -0.12        +9.2
r8, detailed route                               -125.6      -0.21        -2.6
r8, after the ECO stage                          +3.7        0.0          +3.7
===============================================  ==========  ===========  ==========

Sign-off run
------------

``make signoff-record`` ran the final stage, the views, the whole `signoff run` and the project's
own scripts on r8's final database (runs/signoff.csv). The sign-off extraction reads a little below
the flow's: setup misses by 9.9 ps where the flow read +3.7 ps.

    SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical

drc failed only because its pending row, written for r7's M6.W.3 markers, had nothing left under it.
With the row removed, ``signoff run --only drc`` on the same database passed (3 of 3 items, again on
107 windows), so the whole run's verdict would be SIGNOFF OPEN.

=========================  ====================================================================
check                      result
=========================  ====================================================================
slack                      setup -9.9 ps at SS, 3 of 18,297 endpoints (0.019 ns), all from
                           ``rgb_out_ready`` into the output queue; hold passes at SS, TT and FF
electrical                 10 pins over 320 ps at SS (worst 345.1 ps), none at TT or FF; no
                           capacitance miss
clocks                     clock-pin slew at TT 60.8 ps at 5 of 8,827 pins (60 ps); port skew
                           17.8 ps at SS, passes
drc                        no marker outside the 17 rules that stock blocks break too, in the 107
                           windows drawn; the row that r7's M6.W.3 markers had left in the pending
                           list failed the check as stale, and is removed
rtl, lvs, ir               pass; VDD drop 2.98%, VSS 1.55%
routing                    pass: no opens, shorts or router markers, nothing above M7
=========================  ====================================================================

The worst setup path starts at ``rgb_out_ready``, whose 400 ps input delay counts from a clock
arrival of 320 ps, and reaches ``u_out_queue/output_sof_q`` 513 ps later through an OR2 and two
buffers that drive 24, 34 and 33 loads. The slew misses are seven select-gate inputs of lane 0's read
ports on one net that the ECO stage's setup repair gave to a cloned ``NOR2x1``, one more select input
at 331.8 ps, and the SE pins of the two lane clock gates, which the tree stage's scan-enable groups
leave out since they take only flip-flops.

=========================  ====================================================================
own script                 result on r8
=========================  ====================================================================
check-physical             pass: 51.0% of the core, 23.7% SLVT
check-clock                open: insertion 351.7 ps at SS (18 registers of lane 1 over 350 ps);
                           skew 59.2 ps, from 292.5 ps at lane 1's read ports, passes
check-read-ports           pass: worst +3.7 ps (lane 0 gradient port 0), 0 of 124 ports
                           negative; the longest window read 797.3 um over 12 nets
scan-shift                 pass: 9 of 9 chains
reset-x                    pass on the RTL and on the final netlist
=========================  ====================================================================

Before and after, on the whole sign-off run and the project's own scripts:

=================================  ======================  ======================
item                               r7                      r8
=================================  ======================  ======================
setup at SS                        -43.8 ps, 20 endpoints  -9.9 ps, 3 endpoints
slew misses at SS / TT / FF        13 / 12 / 13            10 / 0 / 0
clock-pin slew at TT               116.1 ps, 14 pins       60.8 ps, 5 pins
DRC (M6.W.3)                       6 markers               none drawn
clock insertion / skew at SS       373.7 / 83.0 ps         351.7 / 59.2 ps
read ports negative                6 of 124                0 of 124
=================================  ======================  ======================

The layout picture of r8's final database, with M6 and M7 drawn, is ``route_r8.png``.

Not done: the remaining setup paths, slews and the 1.7 ps of insertion delay were left for the next
run, since each ECO round routes every net again (95 minutes on r8).
