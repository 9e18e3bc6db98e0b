Run r15: names without file paths, tried in synthesis
=====================================================

r15 synthesizes and places the frozen RTL with the flow of 3d52385 in the working folder, and in a
fresh clone in another folder (``/var/cache/r15b``) with an empty build folder. It was stopped after
placement, and its synthesis change was not kept.

Cause
-----

In r14 one net held the absolute path of ``rtl/frame_control.v``. Yosys names a function's wires after
the call's source position, ``phase_add$func$<path>/rtl/frame_control.v:170$106252.$result``, and the
register that drives the result keeps the name through every stage. The floorplan check now fails on
any instance, net or port name that holds a file path. On r14's placed database it reports:

    FAIL  names: 1 names hold a file path, such as u_frame_control/phase_add$func$/work/main/rtl/frame_control.v:170$106252.$result[0]

Change tried
------------

The synthesis hook cut every wire and cell name that held a path to the file's own name
(``phase_add$func$frame_control.v:170$106252.$result``), and source attributes were dropped
(``SYNTH_REPEATABLE_BUILD``). The two folders' synthesized netlists were equal byte for byte and held
no path, and the floorplan check passed its ``names`` item. Placed at 8 threads in each folder, they gave
placed DEFs equal byte for byte and equal placement logs, so with no path in a name the flow placed
the design the same way in both folders.

The netlist was not r14's, though. A third synthesis with the renaming alone, without dropping the
source attributes, gave the same 21,415.5 um2, so the renaming changed the mapping although it touches
only names of ``frame_control``. Renaming in the hook adds names to Yosys's name table before
synthesis, which is the likely cause; it was not traced further.

=================  ============  ============
cell area (um2)    r14           r15
=================  ============  ============
gradient, a lane   854.8         789.4
chroma, a lane     127.2         119.3
block              21,565.6      21,415.5
=================  ============  ============

The new netlist placed worse. The repair after global placement started from -394.6 ps over 1,423
endpoints (r14: -50.4 ps over 69) and stopped with two endpoints failing:

    [WARNING RSZ-0062] Unable to repair all setup violations.
    placed at SS: worst slack max -24.4 tns max -90.5

==========================  ===========  ===========
placement                   r14          r15
==========================  ===========  ===========
WNS at SS (ps)              -3.9         -24.4
TNS (ps)                    -4.9         -90.5
HPWL after detailed (um)    1,603,498    1,801,575
area (um2)                  23,250       23,495
==========================  ===========  ===========

The change gives back 20 ps at placement, so it was reverted: synthesis is r14's again, and the name
stands in signoff/pending under ``floorplan/names``. A rename after synthesis, in the netlist and the
first database, would leave the mapping alone and needs its own run.

Outline
-------

The floorplan takes the frozen core of 267.138 x 177.93 um instead of sizing it from the cell area. The
r15 netlist filled it to 45.72%, inside the band of 45.5 to 46.5%:

    core 267.14 x 177.93 um, cells 14536 um2, taps 173 um2, macros 7022 um2, utilization 45.72 %

Its die, the eight macros' positions and orientations, and every pin's layer and box in the floorplan
database were equal to r14's. On r14's netlist the new floorplan stage gives 46.04%, and its database
written as DEF has r14's rows and r14's 129,353 components at r14's positions. Only the 5,946 tap and
end-cap cells are named otherwise: r14 numbered them after the taps of a first trial layout, which the
frozen outline no longer needs.

Placement time
--------------

The placement log was stamped line by line. The stage ran from 14:22:23 to 15:09:10, 47 minutes at 8
threads beside the second folder's placement at 8 threads.

===========================================  ==========
step                                         minutes
===========================================  ==========
global placement, routability iterations     1.2
timing-driven step: repair_design            1
timing-driven step: buffer removal pass      35
global placement after the step              1
port buffers, electrical repair              4
setup repair                                 2
detailed placement, reports, checks          2.5
===========================================  ==========

Placement itself takes under 2 minutes. The timing-driven step's buffer removal pass over the
107,000 pins that repair left takes three quarters of the stage, and of CI.
