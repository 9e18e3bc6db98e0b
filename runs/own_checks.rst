Own sign-off scripts
====================

The project's own scripts measure what the sign-off command does not. Each prints one line per item,
``pass``, ``open`` (a miss listed in signoff/pending under its key) or ``FAIL``, and fails when it cannot
measure: a missing database, netlist or tool, a line it cannot parse, or no sinks, chains or cells found.
A listed key that passes, or that no check measures, also fails, so that stale rows are removed.

==================  ========================================  ==============================================
make target         keys                                      measures
==================  ========================================  ==============================================
check-physical      layout/utilization, layout/slvt           cells, taps and macros over the core (fill and
                                                              decap left out), against the floorplan
                                                              check's 45.5 to 56%; SLVT share of standard
                                                              cells, at most 35%
check-clock         clock/insertion, clock/skew               latest late arrival at SS over every ``clk``
                                                              register and SRAM clock pin (350 ps), latest
                                                              minus earliest late arrival (80 ps)
check-read-ports    read_ports/slack                          worst setup slack at SS and routed length of
                                                              each of the 124 read ports (both lanes' 57
                                                              raw ports and 5 raw-green ports), no negative
                                                              slack; the table is written to
                                                              build/check/physical/read_ports.txt
scan-shift          scan/chain0 to scan/chain8                each chain traced in the netlist from
                                                              ``scan_in[k]`` to ``scan_out[k]``, then a
                                                              pseudo-random stream shifted through all nine
                                                              chains at once in Icarus with the kit's cell
                                                              models, compared with the input delayed by
                                                              the traced length and parity
reset-x             reset/rtl, reset/netlist                  four-state Icarus run from an all-unknown start:
                                                              both resets at their minimum length, then the
                                                              control outputs (``pix_in_ready``,
                                                              ``rgb_out_valid``, ``rgb_out_sof``,
                                                              ``rgb_out_eol``, ``ring_sdo``) known in every
                                                              cycle for 333 ``clk`` and 32 ``ring_clk``
                                                              cycles, on the RTL and on the netlist
frame-control-tags  (whole target)                            unit testbench of ``frame_control`` in
                                                              Verilator, four seeds of about 27,500 pairs,
                                                              with random stalls, gaps and resets of 2 to 5
                                                              cycles: every stage valid bit and output flag
                                                              of the tag pipeline against a reference that
                                                              reset clears, and ``pix_in_ready`` low in
                                                              reset; also run by ``make ci``
==================  ========================================  ==============================================

``scan_out`` is left out of the reset check: in functional mode it shows the last flip-flop of a chain,
and chains 0, 1, 2, 4 and 5 end on datapath registers that the specification does not reset. The scan
shift check covers it in shift mode. The latency bound is a goal of the sign-off configuration
(``bench_latency_cycles``), measured by the bench, so no own script repeats it. The SDC sets no clock-path
slew limit, so no clock slew script is needed.

Seen to fail
------------

Each script was run once on a broken copy of its input, kept in the build folder only:

==================  ==============================================  ==============================================
check               broken input                                    result
==================  ==============================================  ==============================================
check-physical      every RVT cell swapped to SLVT                  ``FAIL layout/slvt: 73.4 % SLVT (90445 of
                                                                    123290 cells ...), limit 35 %``
check-clock         the ``u_lb3`` SRAM clock pin disconnected       ``FAIL u_line_buffer/u_lb3/u_macro/clk traces
                                                                    back to no clock port``
check-clock         the placed database, with no tree               ``FAIL no clock tree in place.odb``
check-read-ports    one port register bit renamed                   ``FAIL lane0 raw gradient 5 has 13 of 14
                                                                    bits``
scan-shift          chain 3's flop 501 fed from flop 499            ``FAIL scan/chain3: untraced: after 499 flops
                                                                    the chain reaches ...``
scan-shift          one chain-5 flop's scan enable tied low         ``FAIL scan/chain5: ... 257 bits compared, 92
                                                                    wrong, 75 unknown``
reset-x             the reset of ``output_sof_q`` removed from      ``FAIL reset/rtl: RTL: rgb_out_sof unknown in
                    a copy of the RTL                               333 of 333 clk cycles from cycle 0``
frame-control-tags  stage 4's tags reset to 1 in a copy of the RTL   ``cycle 6: stage 6 valid tag set (column
                    (the sign-off's mutant 20)                      367), but no pair accepted after the reset
                                                                    that ended at cycle 4 has reached it``
==================  ==============================================  ==============================================

The first netlist the scan shift check ran on, written from the placed database, failed chain 8 for a
real fault: port buffering had left the core side of ``scan_out[8]`` under the port's own name, so the
Verilog drove ``scan_out[8]`` from both the last flop and the output buffer. The clock-tree stage now
renames such nets (``scan_out[8]_core``) before any netlist is written.
