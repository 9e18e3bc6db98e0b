Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had only the requirements and the
plan. Each row gives a case that failed in the plan, its severity, the fix that the specification now
carries, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Output pair (x, x+1) waited for green at (x+2, x+3), whose window needs raw column x+6. After a
       4-cycle input gap the output came 16 cycles after its last needed pixel, the last pair of a line
       waited for the next line, and the last pair of a frame never left.
     - With raw pair (c, c+1) newest, green is computed at centres c-3 and c-2 and the output pair is
       (c-4, c-3). The raw window is 7 x 8 and the latency is 11 cycles whatever the input does next.
     - ``gaps`` (gaps of 4 and more cycles, line gaps, idle tail, latency of every output),
       ``workload``
   * - R2
     - high
     - The 3 x 4 raw-green window held columns x to x+3 for output pair (x, x+1), so the neighbours in
       column x-1 were gone.
     - With the pairing of R1 the window holds columns x-1 to x+2.
     - ``phases`` (all 36 phases, canonical and shifted)
   * - R3
     - high
     - A freeze stopped the SRAM capture registers while the SRAMs stayed clocked, so a word read in the
       last advancing cycle was lost and a corrupt word stayed in the line buffer for six lines. A partly
       frozen pipeline also lost or repeated a pair.
     - One registered advance enable freezes every stage. SRAM accesses happen only in advancing cycles.
       Read data is captured the cycle after the read on the ungated clock by a registered read-issued
       flag, into a register the freeze does not hold, and passed to a second register.
     - ``stalls`` (freeze after a read slot and after a write slot, 1 and 1,000 cycles)
   * - R4
     - high
     - A reset of one domain alone broke the configuration crossing: an update during ``rst_n`` was lost,
       and ``ring_rst_n`` alone gave defaults or not depending on whether the update count was odd.
     - The ``clk`` side of the crossing is reset only by ``ring_rst_n``, through a synchronizer. ``rst_n``
       resets the datapath and the frame copy, and the next frame start loads the pending copy.
     - ``reset`` (``rst_n`` alone), ``ring_reset`` (``ring_rst_n`` alone and both together), ``random``
   * - R5
     - high
     - The read-port estimate assumed the canonical table. A programmable table can need any of 36 to 42
       positions at a port, so the lanes were about three times larger than planned.
     - Any table of codes 0 to 2 is supported with full-width read-port muxes, and the size estimates were
       redone. The trial synthesis counts cells by unit.
     - ``config`` (degenerate legal table); trial synthesis record
   * - R6
     - medium
     - The configuration switched at the frame-start pair while the last pairs of the previous frame were
       in flight, so they used the next frame's phase.
     - The configuration is copied once, at the accepted frame start, and every decision that depends on
       it is made at the front and travels with its pair.
     - ``config`` (back-to-back frames with phase and table changes)
   * - R7
     - medium
     - A stripe width of 2 mod 4 needs 512 SRAM accesses in 511 cycles per line, and the line end could not
       come from ``pix_in_eol`` because the prefetch of word 0 comes before it.
     - The stripe width is a multiple of 4 from 16 to 1,024 and sets the line length. A disagreeing
       ``pix_in_eol`` sets ``line_error``, and an illegal configuration sets ``cfg_error`` and is not
       applied.
     - ``widths`` (16, 1,020 and 1,024, short and long lines, illegal width and colour code)
   * - R8
     - medium
     - Three 42 um macros flush with the west edge left no gap for the west pins, since M4 is blocked under
       the macros.
     - All spare height of the west macro column goes into one gap of at least 11 um, where the west pins
       and the input register sit.
     - Floorplan check in CI (pin sides, keep-outs)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With a copy of the configuration at each stage, an update that crossed just after a frame start gave
       green with the old table and red and blue with the new one, and a stall widened that window.
     - Held for the plan; fixed in the specification before the RTL. There is a single frame copy, loaded
       when the frame's first pair is accepted, and all configuration-dependent decisions are taken from it
       at the front of the pipeline.
     - ``config`` (an update in each cycle around a frame start, with and without a stall)
   * - S2
     - medium
     - If legality were checked at the frame start, an illegal update followed by ``rst_n`` would leave the
       frame copy at its reset value and lose the last legal configuration.
     - Held for the plan; fixed in the specification. Legality is checked in the ring domain before the
       held copy is written, so the pending copy always holds the last legal configuration, and its reset
       value is legal.
     - ``widths`` (illegal update, then ``rst_n`` alone)
   * - S3
     - medium
     - The rule of the nearest placed-cell count chose one lane if a lane came out 8% above estimate, and
       one lane cannot give two pixels per cycle.
     - Held for the plan. The lane count is fixed at two by the throughput requirement, and the trial
       synthesis is used to reduce cells in the read ports and port select.
     - ``workload`` (pixels per cycle); trial synthesis record

Changes after the reviews
-------------------------

The plan's clock trunk changed after the reviews, when the first routed layout was checked. The change was
not reviewed again by reviewers outside the work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The plan's trunk on M6 and M7 at twice the minimum width fails the kit's width rules (M6.W.3 and
       M7.W.3), which forbid a width that is an even multiple of the minimum on those layers.
     - The trunk is three times the minimum width, with twice the minimum spacing. Its wires have a
       lower resistance than at twice the width, and the insertion delay budget is unchanged.
     - Run r8 (DRC clean), clock insertion check
