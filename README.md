# demosaic

`demosaic` is the X-Trans demosaic engine of a mirrorless camera processor's image pipe, hardened as one
flat ASAP7 macro. It takes two 14-bit raw pixels per cycle from a stripe of up to 1,024 pixels under a 6x6
X-Trans colour filter and returns two 42-bit RGB pixels per cycle at 1.0 GHz (2.0 Gpixel/s). Green is
interpolated along the two directions of lowest gradient from a 7x7 window, and red and blue from colour
differences in a 3x3 window of raw and green samples. Six 256x64 SRAMs hold the previous raw rows and two
256x128 SRAMs the raw and green rows behind the green row. The configuration (stripe width, phases and a
programmable 6x6 pattern table) is written over a serial ring on its own 100 MHz clock.

<img src="runs/route_r7.png" width="600" alt="routed layout of run r7">

Routed layout of run r7 (M6 and M7 shown, over the filler cells): the six raw line-buffer SRAMs in
two columns on the west, the two green-row SRAMs facing each other on the east, the logic between them.

The design is not signed off. Run r7 is run r5's routed database taken through the rewritten ECO
stage, which keeps the route stage's guides for every net that its repair leaves alone, and through a
whole `signoff run` and the project's own scripts (runs/routing_r6.rst). Setup misses by 43.8 ps at
20 endpoints, against 186.4 ps after r5's own ECO stage, and hold passes at every corner. The sign-off
run also fails 13 slew limits, 14 clock-pin slews at TT and 6 DRC markers at the clock trunk's buffers,
and the clock insertion delay and skew miss their targets by 23.7 and 3.0 ps. Run r6, with split
clock leaves, was stopped at detailed routing, and the tree and global-route stages are r5's again.
The RTL is frozen at 370110f.

## Targets and results

Measured on the commit that each run names (runs/index.rst). "bench" is `signoff run --only bench`,
"r7 sign-off" the whole `signoff run` on r7's final database (runs/routing_r6.rst, runs/signoff.csv),
"r7 own" the project's own scripts on the same database, "r5 sign-off" the whole run on r5's
(runs/routing_r5.rst),
"r2 sign-off" the same on r2's, and "r2 ECO" the database after r2's ECO stage, checked only for
slack, electrical rules and clocks (runs/routing_r2.rst). Figures before
detailed routing are estimates from placement or global-route parasitics. Paths through the SRAMs,
and power, are estimates, since the SRAMs have typical-only abstract models.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 2 pixels per cycle | 2.0 | bench, `+test=workload` |
| latency, last needed pixel to output | at most 15 cycles | 11 | bench, `+test=workload` |
| pixel clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 GHz, no negative slack | -43.8 ps, 20 of 18,297 endpoints (0.19 ns in all) | r7 sign-off |
| hold at SS, TT and FF, 10 ps | no negative slack | +9.2 ps worst over SS, TT and FF | r7 sign-off |
| slew, capacitance | Liberty and SDC limits | 13 pins over 320 ps at SS (12 at TT, 13 at FF), scan-enable pins of lane 1's read ports; none over capacitance | r7 sign-off |
| clock-pin slew at TT | 60 ps | 116.1 ps at 14 of 8,827 pins | r7 sign-off |
| clock insertion delay / skew at SS | 350 ps / 80 ps | 373.7 ps / 83.0 ps | r7 own, `make check-clock` |
| port skew at SS | 50 ps | met at all 443 port registers | r7 sign-off |
| utilization | 46% | 46.0% at floorplan, 50.8% routed | p5, r7 own `make check-physical` |
| aspect ratio | about 1.5:1 | 267.08 x 177.93 um, 1.50 | p5 |
| SLVT share | at most 35% of cells | 23.8% | r7 own, `make check-physical` |
| routing layers | signals to M7, M8/M9 supply | no router markers, no opens or shorts, nothing above M7 | r7 sign-off |
| DRC, LVS | no errors beyond a stock block's | 6 markers of M6.W.3 at two clock trunk buffers in the 107 windows drawn, none of other rules outside the stock classes; LVS clean (traced) | r7 sign-off |
| static IR drop | 3% per rail | VDD 2.98%, VSS 1.54% | r7 sign-off |
| power | (reported) | 125.6 mW on the sustained workload at SS | r7 sign-off |
| read-port report | no negative slack | -43.8 ps, 6 of 124 ports negative, 94 to 812 um of net on each port's worst path from a window entry | r7 own, `make check-read-ports` |
| scan shift, every chain | all nine chains shift | 9 of 9 on the final netlist | r7 own, `make scan-shift` |
| four-state reset | no control output unknown | pass on the RTL and the final netlist | r7 own, `make reset-x` |
| bench mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | r2 sign-off (r7's mutants item passes) |
| coverage | 90% lines and branches | 100%, 100% | r2 sign-off (r7's coverage item passes) |
| RTL against netlist | signoff rtl passes | passes on r7's final netlist | r7 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; drc fails (6 markers, now listed); open: slack, electrical, clocks | r7 sign-off |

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

- Setup misses by 43.8 ps on r7's final database (20 endpoints, 0.19 ns in all), on paths from lane
  1's port-select address and window-entry registers into the read-port selects. On the worst path the
  launch clock (free tree) arrives 40 ps after the capture clock (lane tree), since the trees are
  balanced only by their mean arrivals, and an AO22x1 of the select decode drives 14.8 fF at 238 ps of
  slew.
- 13 pins exceed the slew limit at SS, the scan-enable pins of lane 1's read-port registers under one
  buffer and one wire buffer, and 14 clock pins of lane 0's read-port leaves exceed 60 ps at TT
  (116.1 ps). Splitting wide leaves (run r6) was stopped with the run: its global route detoured upper
  clock nets of the free tree on M6 and M7 in the west third (150 ps of wire on a 40 um connection).
- DRC: 6 markers of M6.W.3 at the output pins of two clock trunk buffers, where the trunk's
  double-width rule on M6 meets the pin. The deck ran on 107 of 532 windows, so others may have them
  too. The trunk rule needs a width that is not an even multiple of the minimum.
- Clock insertion is 373.7 ps and skew 83.0 ps at SS on r7, against 350 and 80 ps.
- The ECO stage cannot keep the wires of the nets that its repair leaves alone: the router broke
  their connections when it read them back (runs/routing_r6.rst). It routes every net again from the
  route stage's guides, which took 70 minutes on r7.
- VDD drop is 2.98% of the 3% limit on r7 and r5 (2.96% on r2), with the block fed from its own M9 pins, which leaves the top level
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
