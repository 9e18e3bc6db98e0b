Runs
====

Each row is one run of the flow on the full-size design (two lanes, eight SRAMs). Slack is setup slack
at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 30 ps of uncertainty, estimated from placement
parasitics up to the clock tree, from global-route parasitics after it, and from extraction once
routed. Hold is at FF with 10 ps of uncertainty. Rows of one run name its stages.

=====  ===========  =============  ===========  ==========  ======  ========  =====  =============  ===========================================
run    RTL          stage reached  WNS (ps)     TNS (ns)    hold    overflow  DRC    area (um2)     decided
=====  ===========  =============  ===========  ==========  ======  ========  =====  =============  ===========================================
p1     (3)          placement      -272.9       -26.4       --      --        --     not kept (1)   global placement without timing mode
p2     fbd4a3d      placement      -187.2       -7.7        --      --        --     26,979         worst paths start at pix_in_valid
p3     370110f      placement      -20.4        -0.33       --      --        --     26,972         input register loads on ready
p4     fbd4a3d      placement      +1.2         0.0         --      --        --     22,960         timing-driven global placement (2)
p5     370110f      placement      +3.3         0.0         --      --        --     22,875         adopted: the flow that CI runs
r1     370110f      clock tree     +7.7         0.0         +10.7   --        --     23,299         trunk to the registers' centroid
r1     370110f      global route   -27.2        -0.09       +7.3    0         --     23,356         layer adjustment 0.10
r1     370110f      detailed       --           --          --      --        (4)    --             M2 crowded; no routed database
r2     370110f      clock tree     +7.7         0.0         +10.7   --        --     23,299         trunk rule on M6 and M7 only
r2     370110f      global route   -39.2        -0.27       +5.1    0         --     23,381 (6)     M2 0.40, M3 0.20, above 0.05
r2     370110f      detailed (5)   -146.2       -9.52       +4.5    --        0      23,381 (6)     routed clean; whole sign-off run
r2     370110f      ECO (5)        -104.9       -2.34       +9.2    --        0      23,430 (6)     all wires routed again after repair
r3     370110f (7)  placement      -5.6         -0.022      --      --        --     23,475         wire figures fitted to r2's extraction
r3     370110f (7)  clock tree     -3.0         -0.003      +4.2    --        --     24,219         leaves of 30 registers within 30 um
r3     370110f (7)  global route   -343.9       -33.03      -115.9  0         --     24,469         legalization after repair lost 364 ps
r4     370110f (7)  placement      +1.8         0.0         --      --        --     23,305         placement density 0.50 (8)
r4     370110f (7)  clock tree     +6.3         0.0         +5.4    --        --     23,986         as r3
r4     370110f (7)  global route   -441.3       -21.13      -139.1  0         --     24,191         the incremental route's detours
r4     370110f (7)  global route   -103.6       -1.33       -5.5    0         --     24,191         whole design routed again after repair
r5     370110f (7)  placement      -3.9         -0.005      --      --        --     23,250         the committed flow from scan (9)
r5     370110f (7)  clock tree     +1.4         0.0         -31.6   --        --     23,905         tree nets on M6 and M7, registers split off
r5     370110f (7)  global route   -136.2       -1.03       -35.5   0         --     24,124         as r4
r5     370110f (7)  detailed (5)   -51.8        --          -24.7   --        0      24,124         routed clean in 74 minutes
r5     370110f (7)  ECO (5)        -186.4       -2.36       -34.6   0         0      24,163         new routes undo the repair
r6     370110f (7)  clock tree     +19.2        0.0         -31.5   --        --     (10)           wide leaves split, scan enable repaired
r6     370110f (7)  global route   -166.5       -9.18       -101.1  0         --     (10)           upper clock nets detoured; stopped
r7     370110f (7)  ECO (5)        -43.8        -0.12       +9.2    0         0      24,163         r5 routed, unchanged nets keep guides (11)
r8     370110f (7)  clock tree     +19.3        0.0         -40.5   --        --     23,998         trunk 3x wide, scan enable in groups
r8     370110f (7)  global route   -176.7       -1.58       +3.6    0         --     24,207         no upper clock net detoured
r8     370110f (7)  detailed (5)   -125.6       -0.21       -2.6    --        0      24,207         routed clean in 83 minutes
r8     370110f (7)  ECO (5)        +3.7         0.0         +3.7    0         0      24,250         met on the flow's extraction (12)
r8b    370110f (7)  clock tree     +20.3        0.0         -30.9   --        --     24,009         r8 with wide leaves split
r8b    370110f (7)  global route   -263.1       -5.01       -56.9   0         --     24,247         worse than r8; not routed
r9     370110f (7)  ECO (5)        -28.7        -0.15       -22.8   0         0      24,256         tree changed after extraction (13)
r10    370110f (7)  ECO (5)        -1.2         --          -9.5    0         1      24,256         splits only; insertion 365.0 ps (14)
r11    370110f (7)  ECO (5)        +9.0         0.0         +2.3    0         0      24,256         setup, hold met; 5 slew misses (15)
r12    370110f (7)  ECO (5)        -1.8         -0.002      +6.6    0         0      24,258         new nets estimated; no slew miss (16)
r12    370110f (7)  swap (5)       +7.2         0.0         +6.6    0         0      24,258         one cell to SLVT; insertion 354.7 ps
r13    370110f (7)  ECO (5)        +7.3         0.0         +9.0    0         0      24,257         splits over 58 ps only (17)
r13    370110f (7)  swap (5)       +7.3         0.0         +9.0    0         0      24,257         SIGNOFF PASS; own scripts pass
r14    370110f (7)  placement      -3.9         -0.005      --      --        --     23,250         clean checkout, make signoff (18)  
r14    370110f (7)  clock tree     +19.3        0.0         -40.5   --        --     23,998         two cells mirrored otherwise than r8
r14    370110f (7)  global route   -176.7       -1.58       +3.6    0         --     24,207         equal to r8 from here on
r14    370110f (7)  detailed (5)   -125.6       -0.21       -2.6    --        0      24,207         routed clean in 64 minutes
r14    370110f (7)  ECO (5)        +7.3         0.0         +9.0    0         0      24,257         as r13
r14    370110f (7)  swap (5)       +7.3         0.0         +9.0    0         0      24,257         SIGNOFF PASS; own scripts pass
r15    370110f (7)  placement      -24.4        -0.09       --      --        --     23,495         names cut in synthesis; reverted (19)
r16    370110f (7)  clock tree     -13.3        -0.04       --      --        --     --             tree variants on r14's placement (20)
r16    370110f (7)  global route   -111.0       -0.62       +0.5    --        --     --             skew 102.9 ps; not routed
r17    370110f (7)  placement      -3.9         -0.005      --      --        --     23,250         clean checkout, make signoff (21)
r17    370110f (7)  clock tree     +19.3        0.0         -40.5   --        --     23,998         as r14
r17    370110f (7)  global route   -176.7       -1.58       +3.6    0         --     24,207         as r14
r17    370110f (7)  detailed (5)   -125.4       --          -2.7    --        0      24,207         router killed once for memory
r17    370110f (7)  ECO (5)        -3.3         --          +8.1    0         0      24,255         swap stage takes the last 3.3 ps
r17    370110f (7)  swap (5)       +8.6         0.0         +8.1    0         0      24,255         SIGNOFF PASS; own scripts pass
p6     370110f (7)  placement      -56.4        -4.26       --      --        --     27,828         no kept changes at 30% (22)
p7     370110f (7)  placement      -3.9         -0.005      --      --        --     23,250         second folder: one cell differs (23)
r18    370110f (7)  (grid)         --           --          --      --        --     --             VDD 1.98%, VSS 4.47%; not adopted (24)
=====  ===========  =============  ===========  ==========  ======  ========  =====  =============  ===========================================

(1) Area counts cells, taps and macros after repair, over cores of about 267 x 178 um. p1's database
was replaced before its area was read.
(2) Global placement in timing mode with one net reweighting, at 30% overflow; p5 is the same on the
current RTL, and the committed flow places so since p5.
(3) A working copy of the RTL before fbd4a3d, with the front units not yet final.
(4) 123 router markers after 18 iterations, when the run was stopped (routing.rst).
(5) Extracted parasitics. r2's netlist is from the synthesis before state encodings were kept.
(6) The utilization that ``make check-physical`` gives (49.2% routed, 49.3% after the ECO) times the
47,522 um2 core.
(7) The synthesis that keeps state encodings. From r3 on, areas sum the cells, taps and macros of each
stage's database.
(8) From r3's scan database, whose chains were ordered on a placement at 0.60.
(9) The flow of d97e614 through detailed routing and the ECO stage of ac595e9 (routing_r5.rst).
(10) Not read before the database was replaced by r5's (routing_r6.rst).
(11) r5's routed database through the ECO stage of ad13bf0 (routing_r6.rst).
(12) The flow of f117d74 from the tree stage on r5's placement (routing_r8.rst). The SDC was read
before the SPEF. Read after it, the same database gives -9.2 ps (routing_r9.rst).
(13) r8's routed database through the ECO stage of 6149c33, with upper clock buffers moved and slow
leaves split; not taken to a whole sign-off run (routing_r9.rst).
(14) r8's routed database through the ECO stage of 8747631, the splits without the moves; figures of the
ECO stage's own extraction, not taken to the final stage (routing_r9.rst).
(15) r8's routed database through the ECO stage of 184fbe8, the final stage and a whole sign-off run
(routing_r11.rst). The clock insertion delay is 356.3 ps.
(16) r8's routed database through the ECO stage of f1b25dc and the threshold swap stage of 88b6db5;
figures of the flow's extraction, not taken to a whole sign-off run (routing_r12.rst).
(17) r8's routed database through the ECO stage of d5df400, the threshold swap stage, the final stage,
a whole sign-off run and the project's own scripts (routing_r12.rst).
(18) A fresh clone of 37ab639 built by ``make signoff`` from synthesis to the whole sign-off run and
the own scripts (routing_r14.rst). Its final database equals r13's, and its areas are read from r5,
r8 and r13, whose stage reports it repeats.
(19) Synthesis with file paths cut from names, which changed the mapping (placement_r15.rst).
(20) The tree stage's best variant, V10, on r14's placed database (clock_tree_r16.rst); not adopted.
(21) A fresh clone of 7af8e2b in a new folder, one ``make signoff`` (routing_r17.rst).
(22) The flow of 7af8e2b with ``-keep_resize_below_overflow 0`` (placement_p6.rst).
(23) 7af8e2b placed in a second clone, compared with r17 (placement_p7.rst).
(24) r14's final database with a changed power grid, IR drop only (power_grid_r18.rst).

The RTL is frozen at 370110f: the bench passes all ten runs, coverage of the ten runs is 100% of lines and
branches, and no run so far calls for an RTL change: the setup miss of the routed layout goes to the
ECO stage first. A later RTL change needs a reason from a report, a review or a failing test.

Records: ``trial_synthesis.rst`` (cell counts by unit, lane count), ``placement.rst`` (p1 to p5),
``routing.rst`` (r1), ``routing_r2.rst`` (r2 and its whole sign-off run), ``routing_r3.rst`` (r3 and r4,
stopped at global route), ``routing_r5.rst`` (the clock tree's layers and r5), ``routing_r6.rst`` (r6, stopped at detailed
routing, and the ECO stage on r5's routed database, r7), ``routing_r8.rst`` (r8 and r8b), ``routing_r9.rst`` (r9 and r10), ``routing_r11.rst`` (r11 and its whole sign-off run), ``routing_r12.rst`` (r12, and r13 and its
whole sign-off run), ``routing_r14.rst`` (r14, the clean build), ``placement_r15.rst`` (r15, names in synthesis), ``clock_tree_r16.rst`` (r16, tree variants), ``routing_r17.rst`` (r17, the clean build), ``placement_p6.rst`` (p6), ``placement_p7.rst`` (p7, two folders), ``power_grid_r18.rst`` (r18, VDD feed), ``own_checks.rst`` (the
project's own sign-off scripts).