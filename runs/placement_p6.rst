Run p6: the timing-driven iteration of global placement without kept changes
=============================================================================

Placement takes most of CI's time. In r15 the global placement itself took under 2 minutes, and the
timing-driven iteration at 30% overflow most of the rest: its electrical repair inserts about 16,600
buffers, and a rebuffering pass then walks about 106,000 driver pins and removes and inserts buffers
again (runs/placement_r15.rst). Global placement keeps these changes below the overflow given by
``-keep_resize_below_overflow``, which defaults to 1, so at 30% they stay in the netlist.

p6 is the flow of 7af8e2b through placement with one change, ``-keep_resize_below_overflow 0`` on
``global_placement``, so that the iteration only reweights the nets and undoes its repair. It ran on
seven cores beside run r17, from synthesis in a new build folder.

Result
------

The placement log shows that the iteration ran as a virtual one, but it still did the whole repair and
the whole rebuffering pass before it undid them::

    [INFO GPL-0100] Timing-driven iteration 1/1, virtual: true.
    [INFO GPL-0101]    Iter: 966, overflow: 0.293, keep resizer changes at: 0, HPWL: 2128535322
    [INFO RSZ-0038] Inserted 16928 buffers in 6856 nets.

The stage took 72 minutes against r17's 44, on fewer cores shared with other work, so it saved no time. Without
the kept buffers the repair after placement had to build the buffer trees itself, on a placement that
had not made room for them:

=====================  ============  ============
figure                 r17           p6
=====================  ============  ============
WNS at SS              -3.9 ps       -56.4 ps
TNS at SS              -0.005 ns     -4.26 ns
area                   23,250 um2    27,828 um2
instances              133,003       145,727
=====================  ============  ============

The option was not kept. The time goes into the rebuffering pass whether or not its changes are kept,
so reaching CI's aim needs another way to place in timing mode, or placement of a netlist whose wide
read-port nets are buffered before global placement. Neither was tried.
