====
Runs
====

Each row is a flow run that decided something. WNS, TNS and hold are at the
slow corner (SS, 0.63 V, 100 C) in ``func``, with scan flops, clock gates, 5%
OCV (10% on the SRAMs) and the specification's uncertainty, on ideal clocks
before the clock tree. Area is standard cells and SRAMs. A dash is a figure
that the stage does not give.

===  ==========  =====  ============  ======  ========  =======  =========  ========  ======  ==========
Run  Commit      Lanes  Stage         Cells   WNS (ps)  TNS      Hold (ps)  Overflow  DRC     Area (um2)
===  ==========  =====  ============  ======  ========  =======  =========  ========  ======  ==========
1    before      12     placement     66,983  +28.4     0        +14.8      \-        \-      \-
     621e6a4
2    aa3d29d     10     synthesis     34,641  \-        \-       \-         \-        \-      20,102
2    aa3d29d     12     synthesis     40,361  \-        \-       \-         \-        \-      22,283
2    aa3d29d     14     synthesis     46,213  \-        \-       \-         \-        \-      24,493
3    aa3d29d     14     placement     45,226  +176.9    0        +23.7      \-        \-      25,831
4    7812d7a     14     clock tree    \-      +3.3      0        +10.1      \-        \-      \-
4    7812d7a     14     global route  \-      +5.0      0        -80        0         \-      \-
5    7812d7a     14     placement     45,126  +180.4    0        +23.3      \-        \-      25,835
6    8e299d7     14     placement     45,135  +133.7    0        +23.0      \-        \-      25,836
6    8d11b3d     14     clock tree    \-      +1.9      0        +14.0      \-        \-      \-
6    8d11b3d     14     global route  \-      +12.0     0        +13.7      0         \-      \-
6    6404153     14     final         54,549  +2.2      0        -14.7      0         0       26,845
7    60a6b75     14     clock tree    \-      +1.9      0        +14.0      \-        \-      \-
7    60a6b75     14     global route  \-      +1.6      0        +13.6      0         \-      \-
7    c260be9     14     final         54,826  -21.0     -21.0    -11.5      0         0       26,865
7    c260be9     14     ECO route     \-      \-        \-       \-         \-        \-      \-
9    c17ba2a     14     clock tree    \-      +4.9      0        +14.4      \-        \-      \-
9    c17ba2a     14     global route  \-      -1.3      -1.3     +11.4      0         \-      \-
9    c17ba2a     14     final         \-      +33.1     0        -1.4       0         0       \-
9    6414c0a     14     repair 1      \-      +33.7     0        -9.3       0         0       \-
9    6414c0a     14     repair 2      42,930  +5.4      0        +11.7      0         0       \-
10   48b3e41     14     tree a1       \-      +2.3      0        +14.9      \-        \-      \-
10   48b3e41     14     tree a2       \-      -2.3      -2.3     +20.6      \-        \-      \-
11   f0764be     14     repair 2      42,930  +5.4      0        +11.7      0         0       \-
11   3bf0f8e     14     ECO patch     \-      -119.1    -1069.9  -35.1      \-        0       \-
12   07beef1     14     ECO round 1   \-      -83.8     -424.3   +8.3       \-        0       \-
12   329fbbc     14     ECO patch     \-      -118.9    -856.9   -35.1      \-        0       \-
12   329fbbc     14     ECO round 3   351     -15.8     -37.0    +12.7      \-        0       \-
13   168a4f4     14     ECO patch     \-      -118.9    -856.9   -35.1      \-        0       \-
13   168a4f4     14     ECO round 1   393     +1.9      0        +12.5      \-        0       \-
14   d16abce     14     repair 2      42,930  +13.6     0        +23.2      0         0       \-
15   518d8bd     14     repair 2      \-      +41.3     0        +23.2      0         0       \-
15   518d8bd     14     ECO route 2   \-      \-        \-       \-         \-        21,991  \-
16   518d8bd     14     repair 2      42,930  +13.6     0        +23.2      0         0       \-
16   65b5a53     14     ECO patch     \-      -137.9    -2533.4  +7.5       \-        0       \-
16   65b5a53     14     ECO round 1   400     +13.2     0        +9.3       \-        0       \-
17   1bce57d     14     clock tree    \-      +4.9      0        +14.4      \-        \-      \-
17   1bce57d     14     global route  \-      -1.3      -1.3     +11.4      0         \-      \-
17   1bce57d     14     final         \-      +33.1     0        -1.4       0         0       \-
17   1bce57d     14     repair 1      54,118  +33.7     0        -9.3       0         0       \-
17   e600b26     14     tree a2       \-      -3.6      -3.6     +13.2      \-        \-      \-
17   e600b26     14     a2 route      \-      -37.2     -37.2    +11.0      0         \-      \-
17   e600b26     14     a2f route     \-      -22.3     -22.3    +28.0      0         \-      \-
18   6446367     14     clock tree    \-      +8.6      0        +10.3      \-        \-      \-
18   6446367     14     global route  \-      -19.1     -19.1    +10.7      0         \-      \-
18   6446367     14     final         \-      -0.2      -0.2     -11.2      0         0       \-
18   2849d90     14     repair 2      \-      +15.2     0        +2.5       0         0       \-
18   124cf24     14     repair 2      \-      -46.5     -46.5    -3.6       0         0       \-
18   ea9ca0e     14     repair 3      42,930  +15.2     0        +12.1      0         0       \-
19   00e976e     14     ECO patch     \-      -112.1    -2353.4  -7.1       \-        0       \-
19   00e976e     14     ECO round 1   385     +14.1     0        +15.8      \-        0       \-
19   0b0547c     14     ECO round 2   387     +14.1     0        +15.8      \-        0       \-
===  ==========  =====  ============  ======  ========  =======  =========  ========  ======  ==========

Cells are all cells of the synthesized netlist, SRAMs and clock gates
included, except in run 3, where they are the placed cells without taps.

In run 4 the clock is propagated; hold at FF after the tree was +5.4 ps, and
the global-route row is the state when its repair was stopped.

Run 5 is the placement of the continuous-integration run from a clean clone,
with the truncation registers kept through synthesis (8 more scan flops, 11,348).

In run 6 the rows after placement have propagated clocks, and the final row
has the flow's extracted parasitics; its cells are the placed cells of the
sign-off count, without fill, decap and taps, and its DRC column is the
router's count. Sign-off read the same setup and hold at SS (+2.2 and -14.7
ps) and hold of -28.3 ps in ``shift``. Its netlist carried a stuck data bit
from the scan reorder, found by the gate-level bench and the equivalence
check.

Run 7 repeated run 6 from the clock tree with the corrected reorder; its
final row is sign-off's figure, which equalled the flow's. Its ECO route
stopped with DRT-1231, so that row has no figures, and the whole sign-off run
judged the final row's database.

Run 8 is no flow run: it timed a copy of run 7's final database with wires on
the reserved M7 tracks.

Run 9 rebuilt the block from synthesis. Its rows up to the final stage are the
flow's own figures (the final row with the flow's extraction), and its repair
rows are the final stage of each repair pass; commit 6414c0a adds the run 9
record. The last row's WNS and hold are sign-off's at SS, and
its cells are sign-off's count.

Run 10 rebuilt the clock tree of run 9's placement in two attempts, a1 and
a2, and stopped after the tree's own repair; its rows are the flow's
``cts_func`` line with propagated clocks on placement estimates.

Run 11 rebuilt run 9 from an empty build folder; its database has run 9's
SHA-256, and its row is sign-off's, as run 9's last. Its ECO row is the ECO
stage's ``eco_patch`` line on the routed, extracted patch; the stage stopped
in its first repair round, so the row has no cell count.

Run 12 ran the ECO stage twice on run 11's base database. The first attempt
(commit 07beef1) stopped in its second repair round; its row is round 1.
The second (commit 329fbbc) ran its three rounds to the end: its rows are
the flow's ``eco_patch`` and ``eco_repair3`` lines, the last with the stage's
disturbance count (cells added, removed, resized and moved) in the cells
column. Sign-off read -15.8 ps on the ECO's final database as well.

Run 13 ran the ECO stage of commit 168a4f4, which keeps the router's patch
shapes and repairs setup in passes on the SPEF read again, on run 11's base
database. Its first round met the margin (+32.0 ps in the flow's timing), so
no second round ran. The round-1 row's WNS and hold are sign-off's at SS on
the final database, and its cells are the disturbance count.

Run 14 rebuilt the block from a clean clone with an empty build folder
(``make signoff-base``, flow of commit ``d16abce``, checks of ``f51cb3a``).
Its detailed placement mirrored one cell more than run 9's, so its database
differs from run 9's, and its row gives sign-off's setup and hold at SS and
sign-off's cell count (``r14_clean.rst``).

Run 15 rebuilt the block again from a clean clone on a machine with no
earlier build (commit 518d8bd). Its repair row is the flow's own figure with
the flow's extraction (no sign-off ran), equal to run 14's flow figures; its
database is neither run 9's nor run 14's. Its ECO stage met no pin access on
one scan enable in the first patch route, and the fallback's second route
worked over the whole die: the ECO row is the router's count after its first
iteration. The stage was stopped unfinished (``r15_clean.rst``).

Run 16 signed off run 15's base database (``make signoff-base``; its row is
sign-off's, equal to run 14's) and ran the ECO stage of commit 65b5a53 on
it, which runs each detailed route in a process of its own and, on
DRT-1231, starts the next attempt from the stage's own database. Its patch
route stopped once on the same pin and routed clean at the second attempt;
its rows are the flow's ``eco_patch`` line and, for round 1, sign-off's
setup and hold at SS on the final database with the disturbance count
(``r16_eco.rst``).

Run 17 rebuilt the base from an empty build folder (flow of commit
``1bce57d``) and stopped after the first repair pass; its rows are the
flow's figures, equal to run 9's, and the repair row's cells are the count
of ``cell_census.py`` without fill, decap and taps. The study rows rebuilt
run 10's a2 tree on that placement (``tree a2``), global-routed it as the
flow does (``a2 route``) and with its clock nets routed first (``a2f
route``); these two rows are the flow's ``grt`` line, with propagated clocks
on the global route estimate (``r17_clock_route.rst``).

Records: ``r01_first_place.rst``, ``r02_sizing.rst``, ``r03_place.rst``,
``r04_cts_grt.rst``, ``r06_route.rst``, ``r07_signoff.rst``,
``r08_m7_tracks.rst``, ``r09_closure.rst``, ``r10_clock_tree.rst``,
``r11_eco.rst``, ``r12_eco.rst``, ``r13_eco.rst``, ``r14_clean.rst``,
``r15_clean.rst``, ``r16_eco.rst``, ``r17_clock_route.rst``,
``r18_margin.rst``, ``r19_eco.rst``.

``signoff.csv`` holds the main figures of run 18's whole sign-off run of the
base and run 19's of the ECO revision, written by ``signoff run
signoff/spiht_enc.toml --record`` and ``signoff run
signoff/spiht_enc_eco.toml --record``; the sign-off check ``record``
compares later runs with it.

Run 18 rebuilt the base from an empty build folder under the constraints of
commit 7aebae9, which give the SRAMs' setup and hold checks the same 10% as
their delays (``r18_margin.rst``). Its rows up to the last are the flow's
figures with both corners loaded. The repair 2 row of commit 2849d90 failed
sign-off's electrical check on one clock net, and the repair stage ran again
from the final database with commit 124cf24 and a third pass of commit
ea9ca0e. From then on the flow's setup figure is the ``out_ready`` path,
which a session with one corner loaded reads about 100 ps better. The last row's
WNS and hold are sign-off's at SS, and its cells are sign-off's count.

Run 19 made the ECO revision on run 18's database (``r19_eco.rst``). Its
rows are the ECO stage's figures, which read the base's SPEF before the
constraints and give sign-off's figures on the base; the cells column is
the disturbance. Round 1 of commit 00e976e was followed by a second round
that stopped at 417 cells, and commit 0b0547c ran the stage again from the
start, equal up to round 1, with a second round that repaired the one slew
miss alone. Sign-off read setup +14.1 ps at SS and hold +3.5 ps at FF.
