Run r18: a stronger VDD feed over the west SRAMs, measured on r14's layout
===========================================================================

r14 drops 2.98% on VDD, at ``u_lb2``, against the block's share of 2% (specification, Margins). The
three SRAMs of column A stand at the west edge and draw their VDD current only from their east edge,
where the first M9 VDD strap stands, through up to 16 um of M6, while VSS is fed over their middle.

r18 rebuilds only the power grid of a copy of r14's final database and runs the sign-off's IR check
on it (``signoff run --only ir`` with a scratch configuration that names the copy). Signal wires and
cells are r14's. The same configuration on r14's own database repeats r14's figures, so the two runs
differ only in the grid. Against the power grid stage, the variant has:

- M8 straps extended to the core boundary (``-extend_to_core_ring``), so that VDD reaches the west
  edge on M8;
- a macro grid over the eight SRAMs with VDD straps on M7 at a 5.4 um pitch, joined to M6 below
  and M8 above.

Result
------

=====  ========================================  ==========================================
rail   r14                                       r18
=====  ========================================  ==========================================
VDD    2.98%, at ``u_lb2``                       1.98%, at a clock leaf buffer (5.1, 116.9)
VSS    1.55%, at a clock leaf buffer (219.3,     4.47%, at ``u_lb2``
       90.7)
=====  ========================================  ==========================================

::

    pass drop/VDD: 1.9789 % (at most 3), 12.5 mV at clkbuf_leaf_34_clk_free (5.13, 116.91)
    fail drop/VSS: 4.4743 % (at most 3), 28.2 mV at u_line_buffer/u_lb2/u_macro (10.52, 22.944)

VDD keeps to its share, but VSS fails the limit at the same SRAM. The macro grid's M7 straps carry
VDD only, and the drop map suggests that VSS lost its M6 to M8 links over the macros, where the core
grid's M7 links of both nets stood before. The grid's shapes over ``u_lb2`` were not read to confirm
this. The 165 missing M4 to M5 cuts on the mirrored macros' VDD pin ends at x = 18.79 um are still
missing in the variant (PDN-0110 warnings in its log).

The variant was not adopted. A next attempt should give the macro grid M7 straps of both nets, and
move the M5 straps or the macro grid's M5 offset so that the mirrored pin ends get their cuts. The
whole flow must then run on it, since the grid changes the routing resources of M7.
