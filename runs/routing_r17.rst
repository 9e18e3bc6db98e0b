Run r17: the whole flow from a clean checkout, with the frozen outline and path-free names
==========================================================================================

r17 builds the block from a fresh clone of 7af8e2b in a new folder, /var/cache/clean17/main, with an
empty build folder and no locked copy beside it, by one ``make signoff``: synthesis, every flow stage,
the views, a whole ``signoff run`` and the project's own scripts. Against r14 (runs/routing_r14.rst)
the flow has changed in two places. The floorplan stage takes the outline frozen at r14's core instead
of sizing it, and it renames the one net whose name held the checkout's folder. The copied netlist
drops the folder from names and source attributes.

Stage times
-----------

All stages ran at 8 threads and detailed routing at 12. Up to and including global routing the make
was held to eight cores, beside two placements and timing sessions on the other seven.

=====================================  ===========  ==============================================
stage                                  minutes      note
=====================================  ===========  ==============================================
synthesis                              6
floorplan, power grid, scan            3
placement                              44
clock tree                             8
global route                           29
detailed route                         12 + 67      killed at 30% of its first iteration (below)
ECO                                    72           59 minutes in the router
threshold swap                         9            two cells swapped (below)
final, GDS, views                      15
``signoff run`` and own scripts        54           side by side
=====================================  ===========  ==============================================

At 18:18 the kernel's out-of-memory killer stopped the detailed router, at 19.6 GB resident, while
timing sessions on the other cores filled the rest of the machine's 47 GB::

    Out of memory: Killed process 24675 (openroad.bin) total-vm:20449724kB, anon-rss:19587884kB

The make was started again at 18:45 in the same folder on the same commit. Every stage before
detailed routing was taken as built, since the content of its inputs had not changed, and the route
stage ran from global routing's database.

Against r14
-----------

Synthesis gives r14's netlist: synth.v equals r14's byte for byte once r14's folder is cut from its
names and source attributes. The floorplan stage renamed one net::

    names: 1 names cut to the project's own paths

Placement gives r14's cells at r14's places, except one cell that the mirroring step turned otherwise
(runs/placement_p7.rst), and the same timing (-3.9 ps, TNS -4.9 ps). The clock tree stage's reports
and the global route stage's worst slack and TNS are r14's. Detailed routing then took a slightly
different course, 99,596 violations after the first iteration against r14's 99,673, and ended at
-125.4 ps and -2.7 ps of hold (r14: -125.6 and -2.6 ps).

The ECO stage's repair then ended 3.3 ps short of setup, where r14's ended at +7.3 ps::

    after the ECO: worst slack max -3.3 worst slack min 8.1
    ECO kept: worst miss -3.3 ps against -125.4 ps routed

The threshold swap stage after it exists for such last misses. It found two endpoints under 5 ps and
swapped one cell on each path for its SLVT twin::

    u_read_ports1/_34427_: AO221x1_ASAP7_75t_R to AO221x1_ASAP7_75t_SL, u_read_ports1/gradient_port_q[560]$_DFF_P_/D at 22.5 ps
    u_read_ports0/_54365_: AO221x1_ASAP7_75t_L to AO221x1_ASAP7_75t_SL, u_read_ports0/gradient_port_q[12]$_DFF_P_/D at 14.6 ps
    after 2 swaps: worst slack max 8.6 min 8.1

So r17 ends with more setup slack than r14 and less hold slack:

==================================  ============  ============
figure                              r14           r17
==================================  ============  ============
setup at SS (ps)                    +7.3          +8.6
hold at FF (ps)                     +9.0          +8.1
clock insertion delay at SS (ps)    347.2         346.6
clock skew at SS (ps)               61.3          60.9
clock-pin slew at TT (ps)           55.0          54.4
port skew at SS (ps)                20.5          22.4
static IR drop, VDD / VSS (%)       2.98 / 1.55   2.98 / 1.55
power on the workload (mW)          125.7         125.8
standard cells placed               136,060       136,042
SLVT share (%)                      23.7          23.7
==================================  ============  ============

The latest clock pin moved from ``u_lb5``'s SRAM clock to ``u_raw_window/window_q[105]``. The layout
picture of r17's final database, drawn by ``flow/picture.py`` with M6 and M7, is ``route_r17.png``.

Sign-off
--------

The whole run gave SIGNOFF PASS, and every one of the project's own scripts passes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS demosaic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    pass  clock/insertion: 346.6 ps at u_raw_window/window_q[105]$_DFFE_PP_/CLK, limit 350 ps
    pass  clock/skew: 60.9 ps, from 285.7 ps at u_read_ports1/gradient_port_q[487]$_DFF_P_/CLK, limit 80 ps
    pass  read_ports/slack: worst setup slack 8.6 ps at lane1 raw gradient 5, 0 of 124 ports negative
    pass  layout/slvt: 23.7 % SLVT (32269 of 136042 cells; LVT 37614, RVT 66159), limit 35 %

The scan shift check shifted all nine chains, the four-state reset check passed on the RTL and the
final netlist, and the frame control's unit bench passed its four seeds. Of the run's 94 figures, 37
are equal to r14's. The ``record`` check held the others within 2% of runs/signoff.csv, which keeps
r13's figures. ``make signoff`` returned 0 after 1 hour 41 minutes before the router was killed and
3 hours 38 minutes after the restart.

Not checked
-----------

The ``lock`` check had no locked copy beside the clean folder and reported N/A. In the working copy,
``signoff lock`` passed on the same limits file. The floorplan and scan check is not part of ``make
signoff``; run separately on r17's placed database it passed all 32 items, its ``names`` item
included.
