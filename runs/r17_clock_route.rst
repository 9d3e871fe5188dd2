==================================================
Run 17: where the routed clock leaves its estimate
==================================================

Run 17 rebuilt the base from an empty build folder on a new machine (flow of
commit ``1bce57d``, ``make -C flow repair2-final``, 8 threads, from 14:41)
and compared the clock arrivals of the routed tree with the estimates that
built it. The detailed placement mirrored 4,628 cells, as in run 9, and the
stages up to the tree and the global route gave run 9's figures (global
route WNS -1.3 ps). The run was stopped after the first repair pass, so that
the memory (28 GB for each detailed route) was free for the clock studies
below.

You rebuild the comparison with ``flow/scripts/clock_wires.tcl``, which
dumps the clock arrival at every pin of every clock net under each
parasitic model, ``flow/scripts/clock_wire_shapes.py``, which dumps each
clock net's routed wire by layer, and ``flow/scripts/clock_wires.py``, which
compares two models net by net. The make target is in
``flow/cts_study.mk``::

    make -C flow -f Makefile -f cts_study.mk clock-wires CW_DB=DB \
      CW_MODELS='m5 grt spef' CW_SPEF=SPEF CW_CORNER=slow CW_NAME=NAME

The models are the placement estimate with the flow's clock wire RC on M5
(``m5``, what the tree is built and balanced on), the estimate from the
global route guides stored in the database (``grt``), and the flow's own
extraction of the routed database (``spef``, ``6_final.spef``).

Three estimates of one routed tree
==================================

On the routed, extracted base (``base/6_final.odb``, before the repair
passes), the register arrivals of ``clk`` read:

============  ======  ======  =====  ======  ======  =====
Model         SS                     FF
------------  ---------------------  ---------------------
              Mean    Skew    p5-95  Mean    Skew    p5-95
============  ======  ======  =====  ======  ======  =====
``m5``        451.6   127.1   78.2   281.9   82.1    50.1
``grt``       475.7   193.4   83.0   300.5   115.3   59.5
``spef``      421.6   210.1   83.8   262.0   116.2   65.6
============  ======  ======  =====  ======  ======  =====

All figures are in ps, over 11,218 register clock pins. The global route
estimate reads every register 54 ps late on average at SS, but its spread
about that offset is small (standard deviation 7.1 ps, range 26.5 ps at FF),
so it tracks the extracted skew within 17 ps at SS and 1 ps at FF. The M5
estimate misses by 83 and 34 ps. A tree can therefore be judged for skew at
global route, not for its insertion delay.

Splitting each register's change along its path from the port shows where
the M5 estimate goes wrong. At SS the leaf nets (the last net before each
register) and the leaf buffers change by less than 1 ps on average
(standard deviation 0.8 and 1.7 ps), although the leaf nets are not routed
on M4 to M6 as the layer setting in ``route_layers.tcl`` intends: the global
router applies the clock layer range only to clock nets that reach no
register, and the placement estimate likewise times the leaf nets with the
signal RC. Of the tree's 32.2 mm of routed wire, 17.9 mm lies on M2 and M3,
nearly all of it in short leaf nets. The departure lies above the leaves, in
the nets between tree buffers (standard deviation 16.1 ps, range -53 to
+40 ps), and in the few long gated leaf nets such as those below.

==================================  =====  =======  ======  ======  ======  ======
Net                                 Loads  Pin box  m5      grt     SPEF    Routed
                                           (um)     (ps)    (ps)    (ps)    (um)
==================================  =====  =======  ======  ======  ======  ======
``clknet_4_15__leaf_clk_regs``      20     84 x 62  58.2    89.2    76.9    262
``net6066``                         7      81 x 44  31.3    64.9    58.8    203
gen_record[1] done, leaf net        12     91 x 23  11.1    29.9    25.9    201
gen_queue[5] entry, root net        8      49 x 9   7.2     25.2    27.0    116
==================================  =====  =======  ======  ======  ======  ======

The delays are each net's wire delay at SS, from its driver to its latest
load.

The concatenator's gated branches and the last H-tree nets of the east half
cross the double column of plane-buffer SRAMs (x 189.6 to 223.1 um), which
blocks M1 to M4, so a crossing runs on M6 (M5 runs north to south). There
the global route detoured: the root net of gen_queue[5]'s entry gate joins
pins at y = 142 um on either side of the column, 39 um apart, and its guide
climbs on M5 to y = 172 um, crosses on M6 and comes back down, 117 um of
wire for a 57 um pin box. The detailed route follows the guides (the routed
lengths above equal the guide lengths within a micron).

Routing the clock alone
=======================

The detours come from the signals. With every signal net made special for
the purpose, a global route of the clock nets alone
(``CW_MODELS='m5 alone'``) estimates the same trees as:

===========================  =============  ===============  =============
Tree                         ``m5`` skew    ``alone`` - m5   ``alone`` skew
                             SS / FF (ps)   range (ps)       SS / FF (ps)
===========================  =============  ===============  =============
Run 9 (run 17's ``4_cts``)   127.1 / 82.1   -0.7 to +20.4    120.3 / 87.4
a2 (rebuilt here)            68.2 / 44.2    -1.9 to +20.2    65.8 / 49.6
===========================  =============  ===============  =============

Alone, every register moves by 0 to 20 ps against the M5 estimate, so the
tree keeps the shape it was balanced to. Routed among the signals, a2's
tree reads 163.7 ps (SS) and 128.9 ps (FF) at global route, and run 9's
193.4 and 115.3 ps.

Hold cells by stage
===================

Run 9's database holds 5,487 cells named ``hold*`` after the tree stage,
while the stage's log reports 1,292 inserted. ``flow/scripts/cell_census.py``
counts the cells of each stage's database of run 17 (run 9's flow, whose
stages gave run 9's figures):

=====================  ======  ==========  ==========  =====================
Stage                  Cells   Hold cells  Added       Log (RSZ-0032)
=====================  ======  ==========  ==========  =====================
Placement              45,231  0           \-          \-
Clock tree and repair  53,026  5,487       5,487       1,292
Global route repair    53,989  6,400       913         913
Repair pass 1          54,118  6,504       104         104
=====================  ======  ==========  ==========  =====================

Cells exclude fill, decap and taps. Of the tree stage's hold cells, 5,390
are HB4xp67 delay cells and 97 are BUFx2, in 4,809 separate insertions. The
gap in the first row is the tool's count, not the design. In the hold repair
of the installed OpenROAD (``RepairHold::repairEndHold``), a buffer whose
insertion breaks the setup margin or raises the driver's slew by more than
20% is backed out by the journal, and the counter of inserted buffers is
then set to zero rather than decremented. The ``Buffers`` column of the
tree stage's repair log shows it: 1,178 at iteration 540 and 1,127 at
iteration 4,140. The message therefore gives the buffers inserted since the
last rejected one. The other two stages rejected none, and their logs agree
with the databases. The tree stage's hold repair starts from 3,884 failing
endpoints, worst -123.2 ps at the SRAM write data pins (``wd_in``), which
need about 50 ps of hold at every corner.

The second repair pass was not run in run 17, so its count is not given
here. Repair pass 1 gave run 9's figures (setup +33.7 ps, hold -9.3 ps at SS
and -9.8 ps at FF in the flow's timing).

Repeatable mirroring
====================

The mirroring step of the detailed placement (``optimize_mirroring``)
visits the nets in an order that depends on where their objects sit in
memory. OpenROAD's ``OptimizeMirroring::run`` keeps the net boxes in an
unordered map keyed by the net's address and sorts them by HPWL alone, and
38,415 of the 47,046 nets it counts share their HPWL with another. The
greedy pass then decides each flip in that order. ASLR moves the whole heap
and does not change the order, but the allocations before ``read_db`` do.
On the same input (run 17's ``3_4_place_resized.odb``) the built-in step
gave these results:

==========================================  ====  ===============  ===========
Variant                                     Runs  Flipped cells    Databases
==========================================  ====  ===============  ===========
As built (``run`` target, ASLR on)          30    4,628            1
ASLR off (``setarch -R``)                   30    4,628            1
Heap disturbed before ``read_db``           20    4,628 or 4,629   2
ORFS ``do-3_5_place_dp`` in other folders   12    4,629            1
``mirror_stable.tcl``, heap disturbed       10    4,629            1
``mirror_stable.tcl`` in the stage          6     4,629            1
==========================================  ====  ===============  ===========

``flow/scripts/mirror_stable.tcl`` replaces the command with the same
greedy pass in Tcl, with ties broken by net id, and the placement stage now
sources it (``PRE_DETAIL_PLACE_TCL``). It flips 4,629 cells every time, so
the next rebuild's placement differs from run 9's in that one scan flop
(``u_stream_concat.gen_record[0].total[8]``), and repeats from then on. The
whole pass gains 144 um of HPWL (0.04%), so leaving it out would serve as
well. Two builds of one commit from empty build folders have not yet been
compared with the hook in place.

Routing the clock nets first
============================

``flow/scripts/clock_first.tcl`` makes that route the flow's own. Ahead of
the global route it makes every signal net special, routes the clock nets
alone (global and detailed route), and makes the signals plain again. The
global route of the signals then takes the clock wires as they stand: it
routed 51,017 nets (54,180 in run 17's base, clock nets included) with no
overflow. The study target ``cts-study-first-a2`` ran it on a copy of a2's
tree database, 6 threads, and ``cts-study-first-route-a2`` routes that in
detail and extracts it.

============================  =============  =============  ========  ========
a2's tree                     Skew SS / FF   Mean SS (ps)   WNS SS    Hold FF
                              (ps)                          (ps)      (ps)
============================  =============  =============  ========  ========
M5 estimate, tree stage       68.2 / 44.2    458.7          -3.6      +5.7
Global route, flow's order    163.7 / 128.9  484.7          -37.2     +2.7
Global route, clock first     65.5 / 49.8    470.3          -22.3     +7.3
============================  =============  =============  ========  ========

The WNS and hold columns are the flow's ``cts_func`` and ``grt`` lines after
each stage's repair. With the clock first, every register sits 0 to 20 ps
from its M5 estimate at global route, as when the clock was routed alone.
The clock route took 28 minutes (pin access for the whole block, then four
iterations to a clean route), so the global route stage took 42 minutes
against run 17's 18, with a peak of 17.7 GB.

The detailed route of that database (``cts-study-first-route-a2``, 6
threads, 105 minutes, 0 violations) was extracted by the flow's extraction,
and ``make check-clock`` on it with that SPEF reads, before any repair
stage::

    corner slow: register skew 70.1 ps, budget 120 ps: pass
    corner slow: mean insertion 432.9 ps, budget 450 ps: pass
    corner slow: memory offset 22.4 ps, budget 75 ps: pass
    corner fast: register skew 45.8 ps, budget 90 ps: pass
    corner fast: mean insertion 268.5 ps, budget 300 ps: pass
    corner fast: memory offset 19.5 ps, budget 75 ps: pass
    FAIL: corner slow: clk and aclk port-register means -24.3 ps apart, limit 20 ps

So a2 with its clock routed first meets every tree budget on extraction,
the first attempt with an extracted figure that does. The balance misses,
as before the repair stage's trim, which on main now works on the
port-register means and did not run here.

The hold cells follow the tree. a2's tree stage needs 3,951 hold cells
(5,390 HB4xp67 and 97 BUFx2 make run 9's 5,487), and after the global route
repair a2 holds 5,180 and a2f 6,009, against run 9's 6,400. The clock-first
global route repair added 2,058 BUFx2 for 584 failing endpoints, where a2's
added 1,229 for 808. That repair ends at +28.0 ps at SS and +7.3 ps at FF,
so it worked on the FF margin (10 ps) and left SS well over it. Why it needs
more buffers per endpoint there was not looked into.

The pictures show the clock wires of run 17's base as routed
(``r17_clock_base.png``) and of a2 after the clock-first route
(``r17_clock_first.png``), with the concatenator's clock nets in red. They
come from ``clock_wire_shapes.py`` with a segment file and
``runs/clock_picture.py``. In the base the concatenator's branches climb
over the plane-buffer column in loops; routed first, they cross it straight.

.. image:: r17_clock_base.png

.. image:: r17_clock_first.png

The global route stage does not keep every clock wire. Its own repair
legalizes its new buffers with ``detailed_placement`` and reroutes the nets
of every cell that moved, and those nets lose their detailed wires: 307 of
a2f's 1,673 clock nets (60 lane write-gate leaves, 46 packer word-gate
leaves, 32 register leaves, 25 concatenator queue nets and others) reach the
detailed route with guides only, and are routed there among the signals.
Their global routes still gave the skew above, since they are short leaf
and branch nets, but they can detour in the detailed route. Locking the
clock cells and their sinks through that legalization, or routing those
nets first again, would close the gap.

Not checked
===========

The second repair pass of run 17 was not run, and neither was sign-off, so
run 17 gives no database for release. The a2 tree with its clock routed
first has not been through the repair stage or sign-off, and its extracted
figures are the flow's extraction, not sign-off's, and the main flow
that now builds it (a2's steps in ``cts_repair.tcl``, ``clock_first.tcl``,
the port-register trim in ``repair_routed.tcl``) has not run from start to
end. The global route estimate was compared with the flow's extraction
(``6_final.spef``), not with sign-off's. The FF corner's figures of the
clock-alone routes come from the same SS-ordered route, read with the FF
libraries. The insertion budgets were not judged here, because the global
route estimate reads every register about 50 ps late at SS.

a2 rebuilt here (``cts-study-a2``, 4 threads) ended its tree stage at
-3.6 ps of setup, where run 10 read -2.3 ps, and run 10's description of
a2 names a split of long clock nets that the study scripts do not contain.
The a2 of this record and of the main flow is what the scripts do.
