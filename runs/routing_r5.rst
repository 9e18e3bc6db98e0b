Clock tree layers and the routed run r5
=======================================

r5 takes the committed flow from the scan stage to a routed, extracted database and a whole sign-off
run. Its clock tree differs from r4's in three ways, each found on r4's placement before the run.
Figures marked GR are estimates from global-route parasitics. Those trials ran one global route
without repair, at 3 to 8 threads, so their slacks carry the router's variation between runs.

Clock tree trials on r4's placement
-----------------------------------

r2's extracted tree reached 390 ps at its latest register, and the path showed where the time went.
The three trunk buffers took 129 ps to the trunk's end, the lane clock gate (ICGx2 in LVT) 41.5 ps,
and the last H-tree level to a leaf buffer 91.3 ps, most of it wire.

The global router keeps the clock layer range only for clock nets that drive no register, and routes
every other clock net with the signals. With the range at M6 to M7 in place of M4 to M7, one global
route of r4's tree gave:

===========================  ==========  ==========
GR, r4's tree                M4 to M7    M6 to M7
===========================  ==========  ==========
latest clock arrival (ps)    467.8       402.2
setup before repair (ps)     -197.8      -108.4
setup TNS (ns)               -6.81       -3.51
hold before repair (ps)      -34.0       +12.1
===========================  ==========  ==========

The flow now routes the trunk and the upper tree levels on M6 and M7 (settings.tcl). The gates are
swapped to SLVT at the trunk's end, where ICGx2 took 31.1 ps with its input wire, against 41.6 ps in
LVT (GR).

A trunk of two buffers, 108 um apart, was also tried. Electrical repair at the tree stage put a
max-length buffer on its last net, so the trunk kept three stages, and the trial was not adopted.

The tree builder left registers on four nets that also feed leaf buffers (two of the free tree's
fourth level, one of lane 0's third level, one of the ring clock). Each such net is a leaf for the
global router. On lane 0's it took 41 fF of wire on M2 to M4 and reached its leaf buffers with
86.1 ps of wire delay and 258.9 ps of slew. The tree stage now gives those registers a buffer of
their own, and that stage then took 27.1 ps.

49 of the 325 leaves spanned more than 40 um (half-perimeter), up to 82.5 um, mostly lane 0's read
ports in their horizontal band. One of them, 31 registers over 55 x 10 um, reached its registers at
248.8 ps of slew. The tree stage now splits every leaf wider than the cluster diameter plus 10 um
across its longer side, with a second buffer of the same size from the same parent:

===================================  ==============  ==============
GR at TT, r4's placement              leaves as built  wide leaves split
===================================  ==============  ==============
clock pins over 60 ps                45              14
worst clock-pin slew (ps)            152.4           65.7
===================================  ==============  ==============

The split came after r5's tree stage had run, so r5 has the first two changes only.

Run r5
------

r5 ran the flow of d97e614 from the scan stage (placement density 0.50, the whole design routed again
after repair at global route) and the ECO stage of ac595e9. Its synthesis and floorplan are those of
the CI dry run of 3ace084.

=======================================  ==========  ===========  ==========  ==============
stage                                    setup (ps)  TNS (ns)     hold (ps)   area (um2)
=======================================  ==========  ===========  ==========  ==============
placement                                -3.9        -0.005       --          23,250
clock tree, after repair                 +1.4        0.0          -31.6       23,905
global route, before repair              -557.3                   -101.2
global route, after repair and reroute   -136.2      -1.03        -35.5       24,124
detailed route, extracted                -51.8                    -24.7       24,124
=======================================  ==========  ===========  ==========  ==============

The tree stage inserted 5,368 hold buffers and gave up on the rest (RSZ-0064). Its worst hold path is
a scan input from a lane 1 read-port register at 219 ps to a lane 1 gradient register at 315 ps (FF),
two leaves of different depth. Global routing needed 17 extra iterations, and 16 for the route after
repair, and ended with no overflow (M2 70.5%, M3 63.0%, M4 60.7%, M5 37.9%, M6 50.5%, M7 8.6%).

At global route the worst path ran from a port-select address register through the select decode of
lane 1's read ports, where an AO22x1 drove 16.5 fF at 268 ps of slew, and the next from a window
entry through three hold buffers and a four-buffer fanout tree. The launch clock arrived 116 ps after
the capture clock on the second, since the free tree (window, port select) and the lane trees (read
ports) are balanced only by their means. 71 of the 291 slew misses were SE pins of the scan enable's
tree, which electrical repair had passed over, since case analysis held the net. The flow now frees
the enable for every repair_design (564044c), after r5's tree and global-route stages had run.

Detailed routing took 74 minutes at 12 threads and ended with no violations after nine optimization
iterations. Extraction at the start of the ECO stage read -51.8 ps of setup and -24.7 ps of hold,
against r2's -146.2 ps and +4.5 ps.

ECO stage
---------

The ECO stage repaired on that extraction, then removed every signal wire and routed the whole design
again from a full global route:

==============================================  ==========  ===========  ==========
step                                            setup (ps)  TNS (ns)     hold (ps)
==============================================  ==========  ===========  ==========
detailed route, extracted                       -51.8                    -24.7
electrical repair (126 buffers, 11 resized)
setup repair (24 endpoints, 32 cells resized)   +20.4
hold repair (358 buffers, RSZ-0064)                                      -27.5 (SE)
after global and detailed routing, extracted    -186.4      -2.36        -34.6
==============================================  ==========  ===========  ==========

The repair's figures hold only for the routes that it saw. Legalization moved 524 cells by at most
11.4 um, global routing again ended without overflow (20 minutes), and detailed routing ended with no
violations, but every net was routed anew. The worst path after it runs from window entry 316
through a fanout tree to lane 1's read ports, where a BUFx5 now drives 41.3 fF (181 ps) and a BUFx2
39.8 fF at 200 ps of slew. Its launch clock arrives at 360.0 ps and its capture clock at 257.8 ps.
The worst hold path is a scan input inside port select 0, between registers clocked at 200 and 290 ps
at FF. The hold step left its misses on SE pins of the scan enable, which are constant in both modes,
and the added pass that buffers the remaining data pins found none before the new routes.

r5's routed database before the ECO stage (-51.8 ps) is the best setup of any run, and the ECO stage
as written loses it. The stage needs a detailed route that keeps the wires of the nets that the
repair left alone. The local skew of the tree, about 100 ps between the free tree's window and port
select registers and the lane trees' read-port registers, costs the read-port paths as much as their
logic does.

Sign-off run
------------

``make signoff-record`` ran the whole `signoff run` on r5's final database (runs/signoff.csv):

    SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

=========================  ====================================================================
check                      result
=========================  ====================================================================
rtl                        every comparison passes on r5's netlist; the item failed only because
                           the pending row for r2's netlist was still listed (removed since)
slack                      setup -186.4 ps at SS (48 of 18,297 endpoints, 2.39 ns); hold
                           -34.6 ps at FF (43 endpoints), -21.4 ps at TT, -0.3 ps at SS, all on
                           scan inputs in port select 0
electrical                 81 pins over 320 ps at SS, 29 at TT, 21 at FF; worst 798.2 ps at a lane
                           0 read-port select gate; no capacitance miss
clocks                     clock-pin slew at TT 175.9 ps at 31 of 8,827 pins; port skew 58.0 ps at
                           SS against 50 ps at one of 443 port registers
drc, lvs, routing, ir      pass; VDD drop 2.98%, VSS 1.54%; power 125.8 mW at SS
=========================  ====================================================================

The project's own scripts did not run on r5. Settings of the tree stage changed while r5 ran, so
``make own-checks`` found the scan stage out of date and began to rebuild the flow, and was stopped.
