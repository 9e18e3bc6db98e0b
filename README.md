# demosaic

`demosaic` is the X-Trans demosaic engine of a mirrorless camera processor's image pipe, hardened as one
flat ASAP7 macro. It takes two 14-bit raw pixels per cycle from a stripe of up to 1,024 pixels under a 6x6
X-Trans colour filter and returns two 42-bit RGB pixels per cycle at 1.0 GHz (2.0 Gpixel/s). Green is
interpolated along the two directions of lowest gradient from a 7x7 window, and red and blue from colour
differences in a 3x3 window of raw and green samples. Six 256x64 SRAMs hold the previous raw rows and two
256x128 SRAMs the raw and green rows behind the green row. The configuration (stripe width, phases and a
programmable 6x6 pattern table) is written over a serial ring on its own 100 MHz clock.

<img src="runs/route_r17.png" width="600" alt="routed layout of run r17">

Routed layout of run r17 (M6 and M7 shown, over the filler cells): the six raw line-buffer SRAMs in
two columns on the west, the two green-row SRAMs facing each other on the east, the logic between them.

The design is signed off on run r17. In r17 `make signoff` built a fresh clone of 7af8e2b in a new
folder from synthesis to the GDS and the views, then ran the whole `signoff run` and the project's own
scripts (runs/routing_r17.rst). It gave SIGNOFF PASS with 28 checks passed, and every own script
passes. The kernel stopped the detailed router once for lack of memory, while other work ran on the
machine, and the make was started again in the same folder, taking every earlier stage as built. The
RTL is frozen at 370110f.

The outline is frozen at r14's core, and the floorplan stage holds the netlist to 46% utilization
within a band that the specification derives. No name in the databases holds the checkout's folder
any more: the floorplan stage renames the one net that did, after synthesis, so Yosys maps as before.
Two clones in different folders give equal synthesized netlists, and placed DEFs that differ in the
orientation of one cell, which the mirroring step also decides either way in one folder
(runs/placement_p7.rst).

r17 follows r14 stage by stage up to global routing. Its detailed route took a slightly different
course, the ECO stage ended 3.3 ps short of setup, and the threshold swap stage, which exists for
such last misses, swapped two cells to SLVT and ended at +8.6 ps.

## Targets and results

Measured on the commit that each run names (runs/index.rst). "bench" is `signoff run --only bench`,
"r17 sign-off" the whole `signoff run` of r17 (runs/routing_r17.rst; runs/signoff.csv holds r13's
figures, within the 2% that the sign-off's `record` check allows), "r17 own" the project's own scripts
in the same run, and "p5" the placement run that fixed the
floorplan (runs/placement.rst). Figures before detailed routing are estimates from placement or
global-route parasitics. Paths through the SRAMs, and power, are estimates, since the SRAMs have
typical-only abstract models.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.0 | bench, `+test=workload` |
| latency, last needed pixel to output | at most 15 cycles | 11 | bench, `+test=workload` |
| pixel clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, no negative slack | +8.6 ps worst, from lane 1's port select to its read ports | r17 sign-off |
| hold at SS, TT and FF, 10 ps | no negative slack | +8.1 ps worst, at FF | r17 sign-off |
| slew, capacitance | Liberty and SDC limits | none over at SS, TT or FF; worst slew 281.5 ps at SS against 320 ps | r17 sign-off |
| clock-pin slew at TT | 60 ps | 54.4 ps worst of 8,827 pins | r17 sign-off |
| clock insertion delay / skew at SS | 350 ps / 80 ps | 346.6 ps / 60.9 ps | r17 own, `make check-clock` |
| port skew at SS | 50 ps | 22.4 ps, all 443 port registers | r17 sign-off |
| utilization | 46% | 46.0% at floorplan, 51.0% routed | p5, r17 own `make check-physical` |
| aspect ratio | about 1.5:1 | core 267.14 x 177.93 um, 1.50, frozen | p5 |
| SLVT share | at most 35% of cells | 23.7% | r17 own, `make check-physical` |
| routing layers | signals to M7, M8/M9 supply | no router markers, no opens or shorts, nothing above M7 | r17 sign-off |
| DRC, LVS | no errors beyond a stock block's | no marker outside the 17 rules that stock blocks break, in the 107 windows drawn; LVS clean (traced) | r17 sign-off |
| static IR drop | 3% per rail | VDD 2.98%, VSS 1.55% | r17 sign-off |
| power | (reported) | 125.8 mW on the sustained workload at SS | r17 sign-off |
| read-port report | no negative slack | +8.6 ps worst, 0 of 124 ports negative | r17 own, `make check-read-ports` |
| scan shift, every chain | all nine chains shift | 9 of 9 on the final netlist | r17 own, `make scan-shift` |
| four-state reset | no control output unknown | pass on the RTL and the final netlist | r17 own, `make reset-x` |
| bench mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r17 sign-off |
| coverage | 90% lines and branches | 100%, 100% | r17 sign-off |
| RTL against netlist | signoff rtl passes | passes on r17's final netlist | r17 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | r17 sign-off |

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

signoff/pending is empty. What follows is known and left as it is.

- The margins that the specification derives (Margins, in the floorplan section) are not all built in.
  r17 keeps 3.4 ps of clock insertion delay (346.6 ps, at the clock pin of `u_raw_window/window_q[105]`)
  against a margin of 10 ps, 8.6 ps of setup against 10 ps, and 5.6 ps of TT clock-pin slew against
  5 ps, which it reaches only with the ECO stage's leaf splits. Hold keeps 8.1 ps at FF against 5 ps.
  Insertion delay and setup fall short of their margins.
  The tree stage builds the tree with no margin to the insertion limit, and the ECO stage's clock
  sizing brings it under. The best tree-stage variant tried (run r16, runs/clock_tree_r16.rst) lowered
  the latest pin at global route but raised the skew to 102.9 ps, and was not adopted.
- VDD drop is 2.98% on r17, against the block's share of 2%. The three SRAMs of column A at the west
  edge draw their VDD current from their east edge only, where the first M9 VDD strap stands, through
  up to 16 um of M6, while VSS is fed over their middle. The power grid's M4 to M5 cuts also miss
  the mirrored macros' VDD pin ends (165 warnings in the power-grid log). A VDD-only macro grid on M7
  with M8 extended west brought VDD to 1.98% on r14's layout but VSS to 4.47%, over the limit (run
  r18, runs/power_grid_r18.rst), so it was not adopted.
- In scan-shift mode the constraints leave the registers behind the three clock gates untimed. The
  SDC sets `scan_en` to 1 at the port, so the gates' SE pins are constant, and with SE at 1 OpenSTA
  drops the gates' only rising clock arc, which the kit's Liberty gives without a `when` condition.
  On r14's database `check_setup` finds 6,659 unconstrained endpoints in shift mode and none in
  functional mode. The sign-off's own constraint check reports none in either mode. Setting the
  constant on the scan flip-flops' SE pins instead gives 0 unconstrained endpoints and a worst shift
  hold of +9.0 ps at FF on the same database, with functional figures unchanged. It is not in this
  flow, since any change to the constraints reruns every stage. The flow's hold repair already runs
  with `scan_en` free, so these paths were repaired.
- The layout is not exactly repeatable: the placement stage's mirroring step decides one cell either
  way from the same input (runs/placement_p7.rst). r17's detailed route therefore started from a
  placement one cell away from r14's, and its figures differ slightly from r14's.
- The ECO stage cannot keep the wires of the nets that its repair leaves alone: the router broke
  their connections when it read them back (runs/routing_r6.rst). It routes every net again from the
  route stage's guides, which took 59 minutes on r17. The threshold swap stage after it changes
  only cells whose SLVT twins share their footprint and pins, so it needs no routing.
- Mutant 20 (stage 4's tags of frame_control reset to one) still survives the sign-off's mutation
  check, which runs the top-level bench only. Its one effect is a stray green-valid pulse that writes a
  green-row word the frame's first row writes again, so the ports do not show it, and no proof of that
  was made. The rule it breaks is in the specification (Pipeline), and the unit bench of
  `make frame-control-tags`, run by CI and by `make signoff`, checks it and fails on the mutant
  (runs/own_checks.rst).
- The hand-off views hold the functional mode only: Liberty at SS, TT and FF and the functional SDC.
  Scan-shift models and constraints are not written yet, and no top level has read the views.
- The block synthesizes to about 124,000 cells against an early estimate of 48,000 placed cells,
  because the read ports and port select serve any legal pattern table (runs/trial_synthesis.rst).
- CI takes about 50 minutes (3,265 s on 1c10c01, passing), against its aim of 20. Placement dominates
  it, and within placement the timing-driven iteration of global placement: its electrical repair
  and a rebuffering pass over about 106,000 driver pins took 36 of r15's 47 minutes
  (runs/placement_r15.rst). Undoing that repair at the end of the iteration still runs it whole, and
  left placement at -56.4 ps and 4,600 um2 larger (run p6, runs/placement_p6.rst). CI cannot reach 20
  minutes while it places the design in timing mode this way.
