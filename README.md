# demosaic

`demosaic` is the X-Trans demosaic engine of a mirrorless camera processor's image pipe, hardened as one
flat ASAP7 macro. It takes two 14-bit raw pixels per cycle from a stripe of up to 1,024 pixels under a 6x6
X-Trans colour filter and returns two 42-bit RGB pixels per cycle at 1.0 GHz (2.0 Gpixel/s). Green is
interpolated along the two directions of lowest gradient from a 7x7 window, and red and blue from colour
differences in a 3x3 window of raw and green samples. Six 256x64 SRAMs hold the previous raw rows and two
256x128 SRAMs the raw and green rows behind the green row. The configuration (stripe width, phases and a
programmable 6x6 pattern table) is written over a serial ring on its own 100 MHz clock.

<img src="runs/route_r13.png" width="600" alt="routed layout of runs r13 and r14">

Routed layout of run r14, which draws the same picture as r13 (M6 and M7 shown, over the filler
cells): the six raw line-buffer SRAMs in two columns on the west, the two green-row SRAMs facing each
other on the east, the logic between them.

The design is signed off on run r14. In r14 `make signoff` built a fresh clone of 37ab639 from
synthesis to the GDS and the views, then ran the whole `signoff run` and the project's own scripts
(runs/routing_r14.rst). It took 5 hours, gave SIGNOFF PASS with 28 checks passed, and every own
script passes. Its final database equals that of r13, which was built stage by stage from r8's routed
database (runs/routing_r12.rst), and 93 of the 94 sign-off figures are equal. The make was stopped at
the sign-off step and started again on db069d0, whose only change is the Makefile, and it took every
stage as built. The RTL is frozen at 370110f.

Since r14 the flow has changed only in the floorplan stage, which now takes the outline frozen at r14's
core instead of sizing it, and in checks. On r14's netlist the new floorplan stage places every row,
macro, pin and tap where r14's did, but the taps are numbered otherwise, since no trial layout comes
first, and names can break ties in later stages. No run of the current flow past the floorplan has
been made on r14's netlist, so the figures below are r14's.

## Targets and results

Measured on the commit that each run names (runs/index.rst). "bench" is `signoff run --only bench`,
"r14 sign-off" the whole `signoff run` of r14 (runs/routing_r14.rst; runs/signoff.csv holds r13's
equal figures), "r14 own" the project's own scripts in the same run, and "p5" the placement run that fixed the
floorplan (runs/placement.rst). Figures before detailed routing are estimates from placement or
global-route parasitics. Paths through the SRAMs, and power, are estimates, since the SRAMs have
typical-only abstract models.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.0 | bench, `+test=workload` |
| latency, last needed pixel to output | at most 15 cycles | 11 | bench, `+test=workload` |
| pixel clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, no negative slack | +7.3 ps worst, from the raw window to lane 1's read ports | r14 sign-off |
| hold at SS, TT and FF, 10 ps | no negative slack | +9.0 ps worst, at FF | r14 sign-off |
| slew, capacitance | Liberty and SDC limits | none over at SS, TT or FF; worst slew 285.3 ps at SS against 320 ps | r14 sign-off |
| clock-pin slew at TT | 60 ps | 55.0 ps worst of 8,827 pins | r14 sign-off |
| clock insertion delay / skew at SS | 350 ps / 80 ps | 347.2 ps / 61.3 ps | r14 own, `make check-clock` |
| port skew at SS | 50 ps | 20.5 ps, all 443 port registers | r14 sign-off |
| utilization | 46% | 46.0% at floorplan, 51.0% routed | p5, r14 own `make check-physical` |
| aspect ratio | about 1.5:1 | core 267.14 x 177.93 um, 1.50, frozen | p5 |
| SLVT share | at most 35% of cells | 23.7% | r14 own, `make check-physical` |
| routing layers | signals to M7, M8/M9 supply | no router markers, no opens or shorts, nothing above M7 | r14 sign-off |
| DRC, LVS | no errors beyond a stock block's | no marker outside the 17 rules that stock blocks break, in the 107 windows drawn; LVS clean (traced) | r14 sign-off |
| static IR drop | 3% per rail | VDD 2.98%, VSS 1.55% | r14 sign-off |
| power | (reported) | 125.7 mW on the sustained workload at SS | r14 sign-off |
| read-port report | no negative slack | +7.3 ps worst, 0 of 124 ports negative | r14 own, `make check-read-ports` |
| scan shift, every chain | all nine chains shift | 9 of 9 on the final netlist | r14 own, `make scan-shift` |
| four-state reset | no control output unknown | pass on the RTL and the final netlist | r14 own, `make reset-x` |
| bench mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r14 sign-off |
| coverage | 90% lines and branches | 100%, 100% | r14 sign-off |
| RTL against netlist | signoff rtl passes | passes on r14's final netlist | r14 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | r14 sign-off |

## Use

    make ci            # the test command: what CI runs once .ci/run has installed what it needs
    make check         # signoff: lock, design and bench
    make place         # synthesis, floorplan, power grid, scan, placement under build/flow
    make route         # then clock tree, global and detailed routing
    make eco           # repair on the routed database's extracted parasitics, and routing again;
                       # the routed database goes on unchanged where that does not reduce the worst miss
    make vt-swap       # cells on paths under 5 ps of setup slack swapped in place for their SLVT twins
    make views         # final database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC in build/views
    make signoff       # everything, then the whole signoff run beside the project's own scripts
    make cases         # regenerate tests/cases from the reference model
    make frame-control-tags  # unit bench of the frame control's tag pipeline (Verilator)

`flow/layer_rc.tcl` holds the wire figures that every stage uses. It is generated from a routed run's
DEF and extracted SPEF by `python3 flow/fit_layer_rc.py DEF SPEF RUN > flow/layer_rc.tcl`.

`build/` may be a link to a scratch folder. Every result is rebuilt from the committed files. Each flow
stage reruns only when the content of its inputs changes.

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform ($FLOW_HOME), Yosys with its slang frontend, Verilator, Icarus Verilog (own scan and
reset simulations), KLayout (GDS and pictures), Python 3 with NumPy, GNU make.

## Documents

- doc/spec.rst: the specification (algorithm, pipeline, memories, clocks, resets, floorplan and clocking)
- doc/interface.rst: ports, ring registers and the outcome where requests meet
- doc/design_review.rst: the review findings, their fixes and the runs that cover them
- doc/integration.rst: views, physical and clock facts for the top level
- runs/: the run table and a record of each run that decided something; runs/own_checks.rst describes the
  project's own sign-off scripts

## Open items

signoff/pending holds one row of the project's own checks (`floorplan/names`). What follows is known and left as it is.

- One net name holds the checkout's path, listed in signoff/pending as `floorplan/names`: Yosys names
  the result of the function call at line 170 of `rtl/frame_control.v` after its source file. In r14,
  whose checkout stood in another folder than r13's, the tree stage's detailed placement mirrored two
  cells otherwise, and the global route stage made the layouts equal again. Cutting the path from the
  name inside synthesis changed the cell mapping and lost 20 ps at placement (run r15,
  runs/placement_r15.rst), so it was not kept.
- The margins that the specification derives (Margins, in the floorplan section) are not yet built in.
  r14 passes by 2.8 ps of clock insertion delay (347.2 ps, at `u_lb5`'s clock pin) against a 10 ps
  margin, 7.3 ps of setup against 10 ps, and 5.0 ps of TT clock-pin slew, which it reaches only with
  the ECO stage's leaf splits. The tree stage builds the tree with no margin to the insertion limit;
  only the ECO stage's sizing of lane 1's gate and two SRAM clock buffers brings it under, and its
  own estimate of the latest clock pin (408.5 ps from placement parasitics) is far from the routed one.
- VDD drop is 2.98% on r14, against the block's share of 2%. The three SRAMs of column A at the west
  edge draw their VDD current from their east edge only, where the first M9 VDD strap stands, through
  up to 16 um of M6, while VSS is fed over their middle. The power grid's M4 to M5 cuts also miss
  the mirrored macros' VDD pin ends (165 warnings in the power-grid log). A stronger VDD feed over
  the macros was drawn on a copy of r14's database but not measured.
- The ECO stage cannot keep the wires of the nets that its repair leaves alone: the router broke
  their connections when it read them back (runs/routing_r6.rst). It routes every net again from the
  route stage's guides, which took 95 minutes on r8 and 57 minutes on r13. The threshold swap stage
  after it changes only cells whose SLVT twins share their footprint and pins, so it needs no routing.
- Mutant 20 (stage 4's tags of frame_control reset to one) still survives the sign-off's mutation
  check, which runs the top-level bench only. Its one effect is a stray green-valid pulse that writes a
  green-row word the frame's first row writes again, so the ports do not show it, and no proof of that
  was made. The rule it breaks is in the specification (Pipeline), and the unit bench of
  `make frame-control-tags`, run by CI and by `make signoff`, checks it and fails on the mutant
  (runs/own_checks.rst).
- The block synthesizes to about 124,000 cells against an early estimate of 48,000 placed cells,
  because the read ports and port select serve any legal pattern table (runs/trial_synthesis.rst).
- CI takes about 50 minutes (3,119 s on 7d95e03, passing), against its aim of 20. Placement dominates
  it, and within placement the timing-driven step's repair of the netlist: in r15 the global placement
  itself took under 2 minutes and that repair most of the rest (runs/placement_r15.rst). CI cannot
  reach 20 minutes while it places the design in timing mode with that repair.
