# demosaic

`demosaic` is the X-Trans demosaic engine of a mirrorless camera processor's image pipe, hardened as one
flat ASAP7 macro. It takes two 14-bit raw pixels per cycle from a stripe of up to 1,024 pixels under a 6x6
X-Trans colour filter and returns two 42-bit RGB pixels per cycle at 1.0 GHz (2.0 Gpixel/s). Green is
interpolated along the two directions of lowest gradient from a 7x7 window, and red and blue from colour
differences in a 3x3 window of raw and green samples. Six 256x64 SRAMs hold the previous raw rows and two
256x128 SRAMs the raw and green rows behind the green row. The configuration (stripe width, phases and a
programmable 6x6 pattern table) is written over a serial ring on its own 100 MHz clock.

<img src="runs/route_r8.png" width="600" alt="routed layout of run r8">

Routed layout of run r8 (M6 and M7 shown, over the filler cells): the six raw line-buffer SRAMs in
two columns on the west, the two green-row SRAMs facing each other on the east, the logic between them.

The design is not signed off. Run r8 is the committed flow of f117d74 from the clock tree on r5's
placement, through detailed routing, the ECO stage, a whole `signoff run` and the project's own
scripts (runs/routing_r8.rst). Setup misses by 9.9 ps at 3 of 18,297 endpoints, and hold passes
at every corner. The run also fails 10 slew
limits at SS and 5 clock-pin slews at TT (60.8 ps against 60), and the clock insertion delay is
351.7 ps against 350 ps. Clock skew, the read-port report, DRC, LVS and IR drop pass. Runs r9 and
r10 changed only the ECO stage on r8's routed database and were not taken to sign-off
(runs/routing_r9.rst). The RTL is frozen at 370110f.

## Targets and results

Measured on the commit that each run names (runs/index.rst). "bench" is `signoff run --only bench`,
"r8 sign-off" the whole `signoff run` on r8's final database (runs/routing_r8.rst, runs/signoff.csv),
"r8 own" the project's own scripts on the same database, and "p5" the placement run that fixed the
floorplan (runs/placement.rst). Figures before detailed routing are estimates from placement or
global-route parasitics. Paths through the SRAMs, and power, are estimates, since the SRAMs have
typical-only abstract models.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.0 | bench, `+test=workload` |
| latency, last needed pixel to output | at most 15 cycles | 11 | bench, `+test=workload` |
| pixel clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, no negative slack | -9.9 ps, 3 of 18,297 endpoints (0.019 ns in all), from `rgb_out_ready` to the output queue | r8 sign-off |
| hold at SS, TT and FF, 10 ps | no negative slack | +3.7 ps worst over SS, TT and FF | r8 sign-off |
| slew, capacitance | Liberty and SDC limits | 10 pins over 320 ps at SS (worst 345.1 ps), none at TT or FF; none over capacitance | r8 sign-off |
| clock-pin slew at TT | 60 ps | 60.8 ps at 5 of 8,827 pins | r8 sign-off |
| clock insertion delay / skew at SS | 350 ps / 80 ps | 351.7 ps / 59.2 ps | r8 own, `make check-clock` |
| port skew at SS | 50 ps | 17.8 ps, all 443 port registers | r8 sign-off |
| utilization | 46% | 46.0% at floorplan, 51.0% routed | p5, r8 own `make check-physical` |
| aspect ratio | about 1.5:1 | 267.08 x 177.93 um, 1.50 | p5 |
| SLVT share | at most 35% of cells | 23.7% | r8 own, `make check-physical` |
| routing layers | signals to M7, M8/M9 supply | no router markers, no opens or shorts, nothing above M7 | r8 sign-off |
| DRC, LVS | no errors beyond a stock block's | no marker outside the 17 rules that stock blocks break, in the 107 windows drawn; LVS clean (traced) | r8 sign-off |
| static IR drop | 3% per rail | VDD 2.98%, VSS 1.55% | r8 sign-off |
| power | (reported) | 125.7 mW on the sustained workload at SS | r8 sign-off |
| read-port report | no negative slack | +3.7 ps worst, 0 of 124 ports negative | r8 own, `make check-read-ports` |
| scan shift, every chain | all nine chains shift | 9 of 9 on the final netlist | r8 own, `make scan-shift` |
| four-state reset | no control output unknown | pass on the RTL and the final netlist | r8 own, `make reset-x` |
| bench mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r8 sign-off |
| coverage | 90% lines and branches | 100%, 100% | r8 sign-off |
| RTL against netlist | signoff rtl passes | passes on r8's final netlist | r8 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; drc failed only on its stale pending row, and passes alone (`--only drc`) with the row removed; open: slack, electrical, clocks | r8 sign-off |

## Use

    make ci            # the test command: what CI runs once .ci/run has installed what it needs
    make check         # signoff: lock, design and bench
    make place         # synthesis, floorplan, power grid, scan, placement under build/flow
    make route         # then clock tree, global and detailed routing
    make eco           # repair on the routed database's extracted parasitics, and routing again;
                       # the routed database goes on unchanged where that does not reduce the worst miss
    make views         # final database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC in build/views
    make signoff       # everything, then the whole signoff run and the project's own scripts
    make cases         # regenerate tests/cases from the reference model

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

Each miss of a sign-off run stands in signoff/pending with its reason.

- Setup misses by 9.9 ps at SS on r8's final database (3 endpoints, 0.019 ns in all), all from
  `rgb_out_ready` through the output queue's advance fanout (24, 34 and 33 loads) to its output
  registers. The port's 400 ps input delay counts from a clock arrival of 320 ps, and the path then
  takes 513 ps, 63 ps of it in two hold buffers on the port's stem that the global-route stage's
  repair inserted. The flow read +3.7 ps on the same database because it read the SDC before the
  parasitics, so the port budgets counted from a register 16.5 ps early. Read after them, as the ECO
  and final stages now do, it gives -9.2 ps (runs/routing_r9.rst). The ECO stage now takes out a
  hold buffer on an input port's net that leaves less setup slack than the margin, but on r8's
  routed database, run up to detailed routing, it took out none: after setup repair the stage's own
  view kept 20 ps there, and only the routed wires lose it.
- 10 pins exceed the slew limit at SS (none at TT or FF), worst 345.1 ps: seven select-gate inputs of
  lane 0's read ports on a net that the ECO stage's setup repair gave to a cloned NOR2x1, one more
  select input, and the test-enable pins of the two lane clock gates, which the scan-enable groups of
  the tree stage leave out.
- 5 clock pins exceed 60 ps of slew at TT (worst 60.8 ps, a green-interpolation register of lane 0).
- Clock insertion is 351.7 ps at SS on r8 against 350 ps, at 18 registers of lane 1's gradient unit
  and read ports. Skew is 59.2 ps, so the whole tree may move up to 20 ps earlier.
- Splitting wide clock leaves (r8b) cut the clock pins over 60 ps at TT from 70 to 2 on the
  global-route estimate, but left setup 86 ps worse at global route, and was not routed. Splitting
  only the 10 leaves over 50 ps at SS on the routed database, in the ECO stage (r9), brought the
  slowest clock pin at TT to 52.7 ps on the flow's extraction, but r10 showed that these splits made
  the insertion delay 365.0 ps: groups of 1 to 3 registers got buffers on long wires from the
  parents' nets, and the parents' other leaves came later. Moving the buffers above the leaves in the
  same stage (r9) also left 100 hold misses and was taken out again. The ECO stage now splits a leaf
  only where the far group holds at least 5 registers, which keeps r10's four largest splits (the
  same run up to detailed routing made exactly those four); no routed run has used that limit yet
  (runs/routing_r9.rst).
- The ECO stage cannot keep the wires of the nets that its repair leaves alone: the router broke
  their connections when it read them back (runs/routing_r6.rst). It routes every net again from the
  route stage's guides, which took 95 minutes on r8.
- VDD drop is 2.98% of the 3% limit on r8, with the block fed from its own M9 pins, which leaves the
  top level almost none of the budget.
- Mutant 20 (a tag flag of frame_control reset to one) survives. Its only effect found is one
  green-valid pulse before any pair of the next frame reaches the green stage; no bench run can see it at
  the ports, and no proof of that was made.
- The block synthesizes to about 124,000 cells against an early estimate of 48,000 placed cells,
  because the read ports and port select serve any legal pattern table (runs/trial_synthesis.rst).
- CI takes about 70 minutes (4,206 s on 4079921, passing): placement runs beside the bench, mutants and
  coverage. Timing-driven global placement alone took 2,728 s at 8 threads beside two other runs, and
  the repair and detailed placement after it 214 s, so CI cannot reach its aim of 20 minutes while it
  places the design in timing mode.
