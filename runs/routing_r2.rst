Detailed routing and the first whole sign-off run (run r2)
==========================================================

r2 takes the placed database of p5 (RTL 370110f) through the clock tree, global and detailed routing,
extraction, the GDS, the hand-off views and a whole ``signoff run`` with the project's own scripts. Its
netlist comes from the synthesis of commit 9207da6, before synthesis kept state encodings (see the rtl
check below). The clock tree differs from r1's only in its trunk rule, which is on M6 and M7 alone.

Global routing
--------------

r1's global route at a flat adjustment of 0.10 had filled M2 to two thirds, and its detailed route spent
most of its markers there. r2 reserves more of M2 and M3 and less of the upper layers:

==========  ======================  ==================================  =========================
run         adjustment              demand (router units)               after repair
==========  ======================  ==================================  =========================
r1          0.10 on M2 to M7        M2 864,474                          -27.2 ps, hold +7.3 ps
r2          M2 0.40, M3 0.20,       M2 606,500 (69.8%), M3 61.9%,       -39.2 ps (TNS -0.27 ns),
            M4 to M7 0.05           M4 60.8%, M5 40.0%, M6 51.3%,       hold +5.1 ps
                                    M7 9.2%
==========  ======================  ==================================  =========================

Overflow was gone after 14 extra iterations. The worst paths after repair run from a port-select
address register through the read-port selects, and from a read-port register over a 29 fF wire to the
gradient unit. 352 pins were left over the slew or capacitance limit on the global-route estimate.

Detailed routing
----------------

The router ran on 12 threads from r2's guides, with fill of all three threshold voltages placed first.
It reached no markers after 13 iterations, in 65 minutes at a peak of 27.7 GB; r1 had 123 markers
after 18 iterations and two and a half hours.

=========  ========  =========  ========  =========  ========  =========  ========
iteration  markers   iteration  markers   iteration  markers   iteration  markers
=========  ========  =========  ========  =========  ========  =========  ========
0          110,596   4          795       8          42        12         0
1          42,923    5          268       9          26
2          42,427    6          144       10         25
3          4,606     7          62        11         25
=========  ========  =========  ========  =========  ========  =========  ========

The routed wire is 2,118,839 um with 2,297,571 vias: M2 324,468 um, M3 545,323, M4 513,919, M5 340,785,
M6 324,219 and M7 70,125. The checker found no antenna violation.

The router did not keep the clock trunk on M6 and M7. From the DEF, ``clk_trunk_1`` is 70.5 um of M4
and ``clk_trunk_0`` and ``clk_trunk_2`` run on M5 and M6 (35 and 30 um, 47 and 86 um), with no M7. The
double-width rule applies only on M6 and M7, so most of the trunk is single-width on lower layers.

Extraction
----------

On the extracted layout, setup at SS fell from -39.2 ps (global-route estimate) to -146.2 ps, with a TNS
of -9.52 ns; hold at FF is +4.5 ps. The worst path::

    u_port_select0/gradient_address_q[43] (SDFHx1)      346.0   clock arrival
    u_read_ports0/place29013 (BUFx3)       30.1 fF     524.7
    u_read_ports0/_49108_ (OR4x2)          42.3 fF    1090.6   slew 281 ps
    place15068 (BUFx6f)                    45.6 fF    1287.9
    u_read_ports0/gradient_port_q[152]/D              1389.0   slew 306 ps, slack -146.2 ps

The read-port report (``make check-read-ports``) puts 61 of the 124 read ports below zero, with
700 to 980 um of net length on each worst path from a window entry. The global-route estimate did not see
these wire lengths: the repairs before routing sized and buffered for far shorter nets.

ECO on the routed database
--------------------------

The ECO stage repairs on the extracted parasitics: 301 buffers in 322 nets for slew, 259 cells resized
for setup (+5.1 ps on the repair's own estimate, in which changed nets have no parasitics), and 265 hold
buffers; 1,822 nets have changed pins. Its first run then asked the router for those nets alone. The
router ran track assignment and a first iteration over the whole design with the old wires in place,
and reported 4,643,519 markers at 40% of that iteration, at 41.9 GB, five minutes in. That run was
stopped, and the whole sign-off run below was made on the routed database without the ECO.

The stage now removes every signal wire after the repair and keeps the guides, so that the router
starts as in the route stage. Its second run reached no markers after 14 iterations (112,372, 44,748,
43,573, 4,545, 917, 306, 135, 66, 45, 37, 29, 28, 28, 0) in 63 minutes, at a peak of 32.6 GB. On the
extracted ECO database:

=========================  ==============  ==============
at SS unless stated        routed          after the ECO
=========================  ==============  ==============
setup WNS                  -146.2 ps       -104.9 ps
setup TNS                  -9.52 ns        -2.34 ns
endpoints missing setup    283             90
slew misses (pins)         1,603           295
clock-pin slew at TT       137.8 ps (278)  131.2 ps (265)
hold WNS at FF             +4.5 ps         +9.2 ps
read ports negative        61 of 124       48 of 124
clock insertion / skew     393.1 / 84.9    390.3 / 81.8
utilization                49.2%           49.3%
=========================  ==============  ==============

The worst paths now start at window entries, whose fanout tree to both lanes' read ports takes four
buffers and about 580 ps from the entry's output to the select::

    u_raw_window/window_q[370] (SDFHx1)                  356.5   clock arrival
    u_raw_window/_2899_ (INVx4)           28.8 fF        492.1
    place23829 (BUFx3)                    19.4 fF        593.8
    load_slew36589 (BUFx2)                37.4 fF        679.1
    place23828 (BUFx5)                    49.4 fF        824.0
    u_read_ports1/place23826 (BUFx3)      34.4 fF       1019.8
    u_read_ports1/_41636_ (OR3x1)         14.7 fF       1317.8
    u_read_ports1/gradient_port_q[342]/D                1385.7   capture clock 311.2, slack -104.9 ps

Launch and capture clocks differ by 45 ps against the path. The final stage now takes the ECO database.

Whole sign-off run
------------------

``signoff run signoff/demosaic.toml -j 12 --record`` on the final database, the GDS and the netlist above,
with the pending rows of r1 still in place, took 27 minutes. Every check that had a pending row from r1
passed its items, so those rows were removed:

==============================  =====================================================================
check                           result on r2
==============================  =====================================================================
lock, design, bench, size       pass
mutants, coverage               pass (29 of 30 and 20 of 20 killed; 100% lines and branches)
gatesim, equiv, structure       pass
crossings                       pass (func; shift only shifts chains and is not searched)
placement, macros, grid         pass
routing                         pass: no opens, shorts or router markers, nothing above M7
antenna                         pass (the kit has no antenna rules)
drc                             pass: 0 markers outside the 18 rules that stock blocks break too
                                (67,344 markers in those), on 107 of 532 windows
lvs                             pass (the kit has no LVS deck: metal and vias traced to the pins)
power                           121.5 mW on the sustained workload at SS (macros 50.8 mW, estimate)
ir                              VDD 2.96%, VSS 1.91% against 3% (VDD worst at ``u_lb2``)
corners, parasitics, sdc,       pass
constrained, exceptions
goals                           pass: 2 pixels per cycle, 11 cycles of latency
rtl                             open: 258 of 9,027 registers differ (synthesis before encodings
                                were kept)
slack                           open: setup -146.2 ps at SS; every other item passes, hold
                                +4.5 ps at FF, port skew 34 ps
electrical                      open: 1,603 pins over the slew limit at SS, one over capacitance
clocks                          open: clock-pin slew at TT up to 137.8 ps against 60 ps (278 pins)
==============================  =====================================================================

The project's own scripts, run on the same final database and netlist:

===================  ===========================================================================
key                  result on r2
===================  ===========================================================================
layout/utilization   pass: 49.2% of the 47,522 um2 core
layout/slvt          pass: 24.0% of cells
clock/insertion      miss: 393.1 ps at SS against 350 ps (lane 1's port-select registers)
clock/skew           miss: 84.9 ps against 80 ps
read_ports/slack     miss: -146.2 ps, 61 of 124 ports negative
scan/chain0 to 8     pass: all nine chains shift on the final netlist
reset/rtl, netlist   pass
===================  ===========================================================================

RTL check
---------

The rtl check still fails on r2's netlist, because synthesis recoded ``frame_control.to_end0_q`` into
three bits, and the registers fed by the phase counters then differ too. Synthesis now marks every wire
with ``fsm_encoding`` "none" before the first pass, so that no state machine is recoded. On the netlist
of that synthesis (floorplan database, checked through a scratch configuration that names it as final)
rtl passes all items, with 513 of 27,694 compare points resting on random cycles. That needed one more
entry: synthesis replaces the estimate-address bits that never change (the row of the horizontal rays
and the column of the vertical ones) by constants, so 32 RTL registers have no partner. They are
declared under ``[[retimed]]``. ``signoff --early`` on that synthesis's scan database passes. The new
netlist has not been placed or routed.

Not run
-------

The whole sign-off run, the GDS and the hand-off views were made from the routed database before the
ECO. The ECO database was checked only by ``signoff run --only slack,electrical,clocks`` through a
scratch configuration, and by the project's clock, read-port and utilization scripts. None of the views
has been read back by a top level.
