# demosaic

`demosaic` is the X-Trans demosaic engine of a mirrorless camera processor's image pipe, hardened as one
flat ASAP7 macro. It takes two 14-bit raw pixels per cycle from a stripe of up to 1,024 pixels under a 6x6
X-Trans colour filter and returns two 42-bit RGB pixels per cycle at 1.0 GHz (2.0 Gpixel/s). Green is
interpolated along the two directions of lowest gradient from a 7x7 window, and red and blue from colour
differences in a 3x3 window of raw and green samples. Six 256x64 SRAMs hold the previous raw rows and two
256x128 SRAMs the raw and green rows behind the green row. The configuration (stripe width, phases and a
programmable 6x6 pattern table) is written over a serial ring on its own 100 MHz clock.

<img src="runs/route_r5.png" width="600" alt="routed layout of run r5">

Routed layout of run r5 (M6 and M7 shown, over the filler cells): the six raw line-buffer SRAMs in
two columns on the west, the two green-row SRAMs facing each other on the east, the logic between them.

The design is not signed off. Run r5 took the committed flow from the scan stage to a routed, filled
database with no router markers, a GDS and the hand-off views, and a whole `signoff run` on it. Its
routed database read -51.8 ps of setup on extraction, the best of any run, and the ECO stage, which
routes every net again after repair, left -186.4 ps (runs/routing_r5.rst). The sign-off run on r5's
final database fails setup, slew and clock-pin slew; the rtl check now passes on r5's netlist. The
clock insertion delay and skew miss their targets. Since r5 the tree stage splits wide leaves and
every repair frees the scan enable, and the ECO stage no longer routes incrementally; that flow has
not been run. The RTL is frozen at 370110f.

## Targets and results

Measured on the commit that each run names (runs/index.rst). "bench" is `signoff run --only bench`,
"r5 sign-off" the whole `signoff run` on r5's final database (runs/routing_r5.rst, runs/signoff.csv),
"r2 sign-off" the same on r2's, and "r2 ECO" the database after r2's ECO stage, checked only for
slack, electrical rules and clocks (runs/routing_r2.rst). Figures before
detailed routing are estimates from placement or global-route parasitics. Paths through the SRAMs,
and power, are estimates, since the SRAMs have typical-only abstract models.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.0 | bench, `+test=workload` |
| latency, last needed pixel to output | at most 15 cycles | 11 | bench, `+test=workload` |
| pixel clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, no negative slack | -186.4 ps, 48 of 18,297 endpoints (TNS -2.39 ns); -51.8 ps on the routed database before the ECO stage | r5 sign-off; r5 route, flow extraction |
| hold at SS, TT and FF, 10 ps | no negative slack | -34.6 ps at FF (43 endpoints), -0.3 ps at SS, on scan inputs | r5 sign-off |
| slew, capacitance | Liberty and SDC limits | 81 pins over 320 ps at SS (29 at TT, 21 at FF), none over capacitance | r5 sign-off |
| clock insertion delay / skew at SS | 350 ps / 80 ps | 393.1 ps / 84.9 ps; 390.3 ps / 81.8 ps after the ECO stage (not measured on r5) | r2, r2 ECO, `make check-clock` |
| port skew at SS | 50 ps | 58.0 ps at one of 443 port registers | r5 sign-off |
| utilization | 46% | 46.0% at floorplan, 49.2% routed | p5, r2 `make check-physical` |
| aspect ratio | about 1.5:1 | 267.08 x 177.93 um, 1.50 | p5 |
| SLVT share | at most 35% of cells | 24.0% | r2, `make check-physical` |
| routing layers | signals to M7, M8/M9 supply | no router markers, no opens or shorts, nothing above M7 | r5 sign-off |
| DRC, LVS | no errors beyond a stock block's | 0 outside the stock classes; LVS clean (traced) | r5 sign-off |
| static IR drop | 3% per rail | VDD 2.98%, VSS 1.54% | r5 sign-off |
| power | (reported) | 125.8 mW on the sustained workload at SS | r5 sign-off |
| read-port report | no negative slack | -146.2 ps, 61 of 124 ports negative; -104.9 ps, 48 of 124 after the ECO stage (not measured on r5) | r2, r2 ECO, `make check-read-ports` |
| scan shift, every chain | all nine chains shift | 9 of 9 on the final netlist | r2, `make scan-shift` |
| four-state reset | no control output unknown | pass on the RTL and the final netlist | r2, `make reset-x` |
| bench mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r2 sign-off (r5's mutants item passes) |
| coverage | 90% lines and branches | 100%, 100% | r2 sign-off (r5's coverage item passes) |
| RTL against netlist | signoff rtl passes | passes on r5's final netlist (the run's rtl item failed only on the stale pending row, since removed) | r5 sign-off |
| sign-off | SIGNOFF FAIL: 24 checks pass; rtl fails only on its stale pending row (removed since); open: slack, electrical, clocks | r5 sign-off |

## Use

    make ci            # the test command: what CI runs once .ci/run has installed what it needs
    make check         # signoff: lock, design and bench
    make place         # synthesis, floorplan, power grid, scan, placement under build/flow
    make route         # then clock tree, global and detailed routing
    make eco           # repair on the routed database's extracted parasitics, and routing again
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

- Setup misses by 186.4 ps on r5's final database (48 endpoints, TNS 2.39 ns). r5's routed database
  read -51.8 ps on the flow's extraction, and the ECO stage repaired that to +20.4 ps on its estimate,
  but its full route of every net gave the read-port fanout nets new, longer routes. The ECO stage
  needs a detailed route that keeps the wires of untouched nets. On the worst paths the launch clock
  (window and port-select registers, free tree) arrives about 100 ps after the capture clock (read-port
  registers, lane trees), since the trees are balanced only by their mean arrivals.
- Hold misses by 34.6 ps at FF on 43 scan inputs between registers of port select 0 whose leaves
  arrive 90 ps apart; the ECO stage's pass that buffers such pins found none before the new routes.
- 81 pins exceed the slew limit at SS on r5, all on read-port select nets after the ECO stage's
  routes, and one port register's clock is 58.0 ps from the mean against 50 ps.
- Clock-pin slew at TT reaches 175.9 ps at 31 pins on r5 (278 on r2), on port select 0's leaves. The
  tree stage now splits leaves wider than 40 um, which on r4's placement left 14 pins over at the
  global-route estimate; no routed run has that tree yet.
- Clock insertion was 390.3 ps and skew 81.8 ps on r2 after its ECO stage, against 350 and 80 ps. r5's
  trunk and upper levels route on M6 and M7, but the project's own scripts did not run on r5: the
  settings changed after r5's stages, and `make own-checks` began to rebuild the flow and was stopped.
  The clock, read-port, scan-shift and reset rows of the table are r2's.
- VDD drop is 2.98% of the 3% limit on r5 (2.96% on r2), with the block fed from its own M9 pins, which leaves the top level
  almost none of the budget.
- Mutant 20 (a tag flag of frame_control reset to one) survives. Its only effect found is one
  green-valid pulse before any pair of the next frame reaches the green stage; no bench run can see it at
  the ports, and no proof of that was made.
- The block synthesizes to about 124,000 cells against an early estimate of 48,000 placed cells,
  because the read ports and port select serve any legal pattern table (runs/trial_synthesis.rst).
- CI takes about an hour (a dry run of .ci/run from a clean clone of 3ace084: 61 minutes, passing,
  with the design placed at -3.9 ps and 48.9% utilization): placement with repair runs beside the
  bench, mutants and coverage. The placement stage alone takes about 50 minutes, against the aim of
  20 for all of CI.
