Run r14: the whole flow from a clean checkout
=============================================

r14 builds the block from a fresh clone of 37ab639 in a new folder, with an empty build folder, by one
``make signoff``: synthesis, every flow stage, the views, a whole ``signoff run`` and the project's own
scripts. When it reached the sign-off step, the make was stopped and started again on db069d0, whose
only change is the Makefile, so that the ``signoff run`` and the own scripts run side by side. The
second make took every stage and view as built, since their inputs were unchanged.

Stage times
-----------

All stages ran at 8 threads and detailed routing at 12. The only other load was a second run of the
tree stage on three other cores (below).

=====================================  ===========  ==========================================
stage                                  minutes      note
=====================================  ===========  ==========================================
synthesis                              6
floorplan, power grid, scan            3
placement                              42
clock tree                             8
global route                           30
detailed route                         64           60 minutes in the router, peak 28.3 GB
ECO                                    75           57 minutes in the router, peak 32.6 GB
threshold swap                         5            no endpoint under 5 ps
final, GDS, views                      14
``signoff run`` and own scripts        55           side by side; the ``routing`` check alone 54
=====================================  ===========  ==========================================

Synthesis to the views took 4 hours 6 minutes, and the whole make 5 hours 1 minute.

Against r13
-----------

r13 was built stage by stage over several runs, from r8's routed database on. r14 gives the same
layout. The final DEF, the final netlist and the Liberty, LEF and SDC views are equal to r13's byte for
byte, except for one net name, and the SPEF differs only in its date. The GDS differs in its time
stamps and that name.

The net name holds the checkout's path. The frontend names the result of the call at line 170 of
``frame_control.v`` after the source file, ``u_frame_control/phase_add$func$<path>/rtl/frame_control.v:170$106252.$result[0]``,
and the name reaches every view. Another checkout folder gives another name, and no other difference
was found before the clock tree. The floorplan, power grid, scan and placement logs are equal to r13's,
and so is the placed DEF apart from the name.

The clock tree stage's detailed placement mirrored two cells otherwise (51,081 cells against 51,083):

    input36535 BUFx2_ASAP7_75t_L MX 2268 126090        (r13: R180)
    u_gradient1/_11649_ AND2x2_ASAP7_75t_R MX 28512 141750   (r13: R180)

A second run of the tree stage on r13's own placed database gave 51,083, as r13 did, so a run repeats
exactly in one folder, and the difference follows the checkout path. Every report of the tree stage
was equal to r13's. The global route stage's repair moved ``input36535`` and mirrored both cells again,
and from its database on the two runs agree. Its reports, the router's violation count after every
iteration of both detailed routes (113,147 down to 0 in the route stage, 113,126 down to 0 in the ECO
stage), and the ECO stage's log are r13's.

Sign-off
--------

The whole run gave SIGNOFF PASS, and every one of the project's own scripts passes:

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS demosaic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    pass  clock/insertion: 347.2 ps at u_line_buffer/u_lb5/u_macro/clk, limit 350 ps
    pass  clock/skew: 61.3 ps, from 285.9 ps at u_read_ports1/gradient_port_q[383]$_DFF_P_/CLK, limit 80 ps
    pass  read_ports/slack: worst setup slack 7.3 ps at lane1 raw gradient 40, 0 of 124 ports negative
    pass  layout/slvt: 23.7 % SLVT (32267 of 136060 cells; LVT 37624, RVT 66169), limit 35 %

Of the 94 figures in the run's report, 93 are equal to r13's, among them setup +7.3 ps at SS, hold
+9.0 ps at FF, static IR drop and 125.7 mW of power. The one that differs is the bench's simulation
time (15.5 s against 15.7 s). The own scripts gave r13's lines: utilization 51.0%, SLVT 23.7%,
insertion 347.2 ps and skew 61.3 ps, read ports +7.3 ps, nine of nine chains shifted, and the
four-state reset check passed on the RTL and the final netlist. The margins are therefore r13's
(runs/routing_r12.rst).

Not checked
-----------

The ``lock`` check had no locked copy beside the clean folder and reported N/A. In the working copy,
``signoff lock`` passed on the same limits file. The ``record`` check compared the run's figures
with runs/signoff.csv, which r13 wrote.
