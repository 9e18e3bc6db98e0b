Run r6 and the ECO stage on r5's routed database (r7)
=====================================================

r6 tried the leaf split and the scan enable's electrical repair on the tree and global-route stages,
and was stopped at detailed routing. r7 is r5's routed database taken through the rewritten ECO
stage and a whole sign-off run.

Run r6
------

r6 started from r5's scan and placement databases. The scan stage was run again and gave a database
identical to r5's (same SHA-256). The placement's inputs differed from r5's only in the clock layer
range, which the global router applies only to clock nets that drive no register, and before the tree
every clock net drives registers, so r5's placement was kept. The tree stage (4ca4e80 with 564044c)
split 43 leaves and gave three registers on tree nets a buffer of their own.

======================================  ==========  ===========  ==========
stage (r6)                              setup (ps)  TNS (ns)     hold (ps)
======================================  ==========  ===========  ==========
clock tree, before repair               -38.7                    -59.5
clock tree, after repair                +19.2       0.0          -31.5
global route, before repair             -673.4                   -178.0
global route, after repair and reroute  -166.5      -9.18        -101.1
======================================  ==========  ===========  ==========

Repair at global route inserted 706 buffers for 478 slew misses, resized 839 cells for setup
(RSZ-0062 at the end) and inserted 280 hold buffers, which left -115.0 ps (RSZ-0064). Global routing
ended with no overflow. r5 had reached -136.2 ps, -1.03 ns and -35.5 ps at the same point.

The worst hold path shows the cause. Both registers are window entries on the free tree, and the
capture clock comes 149 ps after the launch clock at FF:

    clkbuf_4_0__f_clk_free/Y   177.3   (13 loads)
    clkbuf_leaf_2_clk_free/Y   242.0   launch, window_q[420]
    clkbuf_4_1__f_clk_free/Y   203.7   (9 loads)
    clkbuf_leaf_8_clk_free/Y   388.3   capture, window_q[327]

clkbuf_4_1__f_clk_free stands at (61.7, 28.9) um and drives six leaf buffers and the clock buffers
of SRAMs u_lb2 and u_lb3, all within x 22 to 35 um and y 43 to 55 um. Its guide on M6 and M7 runs
north in short steps to y = 118 um and back, so each load sees about 150 ps of wire delay and 479 ps
of slew at FF. The global router holds such nets to M6 and M7, and in the west third it found them
short of tracks. On r5's global route the worst upper clock net had 166 um of guide for a 64 um
half-perimeter (clknet_4_0), and no other upper net more than that. r6's tree differs from r5's by
the 43 split buffers on the upper nets and by the scan enable's repair. Which of the two left the
west third short of tracks was not tested.

r6 was stopped in the first iteration of detailed routing. The tree and global-route stages went back
to r5's scripts (70fd608), so that the committed flow again gives r5's routed database, and the
clock routing of the west third is left open.

Keeping wires in the ECO stage
------------------------------

r5's ECO stage routed every net again from a new full global route and went from -51.8 ps to
-186.4 ps (routing_r5.rst). Two ways of keeping the wires of the nets that the repair leaves alone
were tried on r5's routed database, with the stage's own repair, at four threads:

=================================================  ==========================================
trial                                              router
=================================================  ==========================================
wires removed only from the 1,081 changed nets;    track assignment over every net (837,556
incremental global route for those (940 nets)      vertical wires); 4,756,932 markers at 30%
                                                   of the first iteration; stopped
as above, and the guides of every net that keeps   track assignment over the changed nets only
its wires removed                                  (11,995 vertical wires); 10,483,010 markers
                                                   at 80% of the first iteration, then
                                                   "checkConnectivity break" on most nets
                                                   (for example pattern[7]), and the router
                                                   stopped
=================================================  ==========================================

The router of this installation does not take back the wires that it wrote on this block, so the
ECO stage still removes every signal wire. It now gives new guides only to the changed nets, by an
incremental global route, and every other net is routed again from the guide that the route stage
used. After routing, the stage extracts its result and passes the routed database on unchanged where
its worst miss, setup or hold, is not smaller than the routed database's (ad13bf0).

Run r7
------

r7 is r5's routed database (placement, tree, global and detailed routes unchanged) taken through the
ECO stage of ad13bf0 and the final stage, with the tree and global-route scripts of r5 committed again
(70fd608), so that the committed flow rebuilds the same database. The repair found what it found on
r5, since it started from the same extraction:

===============================================  ==========  ===========  ==========
step (flow extraction, SS and FF)                setup (ps)  TNS (ns)     hold (ps)
===============================================  ==========  ===========  ==========
detailed route (r5), extracted                   -51.8                    -24.7
electrical repair (126 buffers, 11 resized)
setup repair (24 endpoints, 32 cells resized)    +20.4 (1)
hold repair (358 buffers, RSZ-0064)                                       -27.5 (SE)
after the ECO's routing, extracted               -43.8       -0.12        +9.2
r5's ECO stage, for comparison                   -186.4      -2.36        -34.6
===============================================  ==========  ===========  ==========

(1) The repair's own estimate, in which the changed nets have no parasitics.

The incremental global route gave new guides to 940 of the changed nets. Its congestion report counts
only those nets (1.1% of the tracks), so the guides of the other nets did not weigh on it, and none
of the new guides detours. Detailed routing of every net from those guides took 70 minutes at 12
threads (peak 32.4 GB) and reached no markers after 17 iterations (114,171, 45,978, 44,447, 4,473,
1,174, 432, 249, 107, 72, 52, 21, 20, 18, 15, 15, 15, 0). The stage's own extraction read -43.8 ps
against -51.8 ps before it, so it kept its database.

The worst setup path is the one that r5's global route showed: a port-select address register of
lane 1 through the select decode to a read-port register, where an AO22x1 drives 14.8 fF at 238 ps of
slew. Its launch clock arrives at 322.3 ps and its capture clock at 282.0 ps (SS). 12 SE pins of lane
1's read-port registers and one wire buffer stay over the 320 ps slew limit at SS on the flow's
extraction (worst 364.8 ps).

The layout picture of r7's final database, with M6 and M7 drawn, is ``route_r7.png``.

Sign-off run
------------

``make signoff-record`` rebuilt nothing before the ECO stage, since r5's tree, global-route and routed
databases had been put back in the build folder with the checksums of the committed scripts, and ran the final stage, the views, the whole `signoff run` and the project's own
scripts (runs/signoff.csv):

    SIGNOFF FAIL demosaic (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical

=========================  ====================================================================
check                      result
=========================  ====================================================================
slack                      setup -43.8 ps at SS (20 of 18,297 endpoints, 0.19 ns); hold passes at
                           SS, TT and FF (worst +9.2 ps)
electrical                 13 pins over 320 ps at SS, 12 at TT, 13 at FF (worst 364.8 ps at FF), the
                           SE pins of lane 1's read-port registers under one scan-enable buffer and
                           one wire buffer; no capacitance miss
clocks                     clock-pin slew at TT 116.1 ps at 14 of 8,827 pins (lane 0's read
                           ports); port skew passes
drc                        6 markers of M6.W.3 in 3 of the 107 windows drawn: M6 wire ends of the
                           trunk's double-width rule at the outputs of trunk buffers 0 and 2; no
                           other marker outside the 17 rules that stock blocks break too
rtl, lvs, routing, ir      pass; VDD drop 2.98%, VSS 1.54%; power 125.6 mW at SS
=========================  ====================================================================

=========================  ====================================================================
own script                 result on r7
=========================  ====================================================================
check-physical             pass: 50.8% of the core, 23.8% SLVT
check-clock                open: insertion 373.7 ps, skew 83.0 ps at SS (290.7 ps at the
                           raw-green window to 373.7 ps in port select 0)
check-read-ports           open: worst -43.8 ps (lane 1 gradient port 22), 6 of 124 ports
                           negative; 94 to 812 um of net on each port's worst path from a window
                           entry
scan-shift                 pass: 9 of 9 chains
reset-x                    pass on the RTL and on the final netlist
=========================  ====================================================================

Not done: the M6.W.3 markers were not repaired, since a new trunk rule needs the tree and every
later stage again. The remaining setup paths and slews were left for the next tree, since each ECO
round routes every net again (70 minutes).
