Run p7: placement in two folders, and twice in one
==================================================

Since 7af8e2b the floorplan stage cuts the checkout's folder from the one net name that held it, the
result of the function call at line 170 of ``rtl/frame_control.v``, and the copied netlist drops the
folder from names and source attributes. Synthesis itself is r14's, so Yosys maps as before.

p7 builds 7af8e2b through placement in a second clone in another folder, and compares it with r17, the
clean build of the same commit in /var/cache/clean17/main. Both ran at 8 threads.

=====================================  =============================================================
file                                   r17 against p7
=====================================  =============================================================
synthesized netlist (synth.v)          equal byte for byte
floorplan, power grid and scan logs    equal
placement log                          two lines differ: ``Mirrored 47388 instances`` (r17) against
                                       47387, and the HPWL after it, 1603497.9 against 1603497.5 um
placed DEF                             one line differs
=====================================  =============================================================

::

    r17:  - u_port_select0/_30426_ AO21x1_ASAP7_75t_R + PLACED ( 133974 6750 ) S ;
    p7:   - u_port_select0/_30426_ AO21x1_ASAP7_75t_R + PLACED ( 133974 6750 ) FS ;

The one difference comes from ``optimize_mirroring`` at the end of the stage. To tell a folder from a
run, the placement script ran a second time in r17's own folder on r17's scan database, with the build
folder moved aside. It mirrored 47,387 instances and left the cell at FS, as p7 and r14 did. So the same
folder and the same input give either result, and the difference does not follow the folder. r17's
placed DEF holds r14's rows, in another order, and r14's cells at r14's places, apart from the tap
cells' names and this cell.

No name in r17's databases holds a file path: the floorplan check's ``names`` item passes. The layout
is still not exactly repeatable, because the mirroring step can decide one cell either way. It is
listed in the README. The stage's timing was the same in all three placements (-3.9 ps, TNS -4.9 ps).
