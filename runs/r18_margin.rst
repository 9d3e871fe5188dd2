=====================================================================
Run 18: the base rebuilt and signed off with the SRAM check margin
=====================================================================

Run 18 is ``make signoff-base SIGNOFF_FLAGS="--release --record"`` on a
fresh clone of the repository with an empty build folder, on a new machine.
It is the first base built under the constraints of commit ``7aebae9``,
which give the SRAMs' setup and hold checks the same 10% as their delays.

The flow is release 1.0's (commit ``912321c`` takes the clock tree and the
route order back to it) with the repeatable mirroring pass of commit
``8d163e0``. The clone started on commit ``6446367`` and was brought to
commit ``2849d90`` during the detailed route, before the repair stage
started; that commit changes only the repair stage and a variable of its
section of ``flow/config.mk``. Every stage ran on 8 threads:

=============  ========  =================================
Stage          Time (s)  Ended
=============  ========  =================================
synth          73        02:27
floorplan      44        02:28
place          375       02:34
cts            281       02:39
grt            1,634     03:06
route          2,355     03:46
fill, final    319       03:51
repair         1,467     04:15
repair-final   277       04:20
repair2        1,359     04:43
repair2-final  302       04:48
=============  ========  =================================

The margin on the SRAM checks
=============================

The memories have a typical view only (tt, 0.7 V, 25 C), which every corner
reads. Their checks are 50 ps of setup and of hold on every input. The
constraints derated only the SRAMs' delays (``-cell_delay``), so SS and FF
used the 50 ps unchanged. An OpenSTA session on one flop and one
``fakeram_256x64`` (FF views) gave the library hold time and setup time at
``wd_in[0]`` under each form of ``-cell_check``::

    no cell_check derate            hold 50.0   setup 50.0
    -early 0.90  -late 1.10         hold 45.0   setup 55.0
    -early 1.10  -late 1.10         hold 55.0   setup 55.0

OpenSTA scales a hold check by the early factor, so ``-early 0.90`` would
have lowered the hold requirement. Both modes now carry ``-early 1.10`` and
``-late 1.10`` on ``-cell_check`` of ``*/fakeram_*``, besides the delay
derates. ``signoff run --early`` on the placed database passed its ``sdc``
check with them (21 of 21 items).

The layout is not run 9's
=========================

The placement is timing-driven, so the new constraints move it: the
mirroring pass flipped 4,533 of 44,398 candidates, where continuous
integration on run 17's commit reads 4,629 of 44,397. Every later stage
differs from run 9's.

==================  ========  ========  =========  =========  ===========
Stage               WNS (ps)  TNS (ps)  Hold SS    Hold FF    Run 9 WNS
==================  ========  ========  =========  =========  ===========
clock tree          +8.6      0         +10.3      +4.8       +4.9
global route        -19.1     -19.1     +10.7      -6.7       -1.3
final               -0.2      -0.2      -11.2      -8.9       +33.1
repair pass 1, a    +15.2     0         +8.0       -1.0       +33.7
repair pass 2, a    +15.2     0         +2.5       +3.1       +33.7
repair pass 1, b    -65.5     -65.5     +8.9       -3.6       \-
repair pass 2, b    -46.5     -46.5     -3.6       +0.6       \-
repair pass 3, b    -55.2     -55.2     +12.1      +5.4       \-
==================  ========  ========  =========  =========  ===========

These are the flow's figures: setup at SS and hold at SS and FF under
``constraints/flow.sdc``, on the global route estimate at global route and
on the flow's extraction after it, in sessions that load both corners.
Rows a are the repair stage of commit ``2849d90``, rows b that of commit
``124cf24`` with the third pass of commit ``ea9ca0e`` (below). From pass 1
of b on, the flow's setup figure is the ``out_ready`` path, and a session
with the slow corner alone reads it 100 ps better on the same database
(below).

At global route the worst path was ``out_ready`` to the enable of the
output stage's clock gate (``u_stream_concat.u_output_gate.gate/ENA``), at
-19.0 ps. Read on the global route estimate, 80.7 ps of it was the port
itself: the SDC's ``BUFx4_ASAP7_75t_R`` drove 35.3 fF to the input buffer
``input202``, which the placer had set at x = 164.4 um, 127 um from the
pin on the east edge, beside the output stage's logic. The clock gate sits
at x = 225.2 um and takes the clock at 351 ps, 173 ps before the register
mean from which the port budget counts, and its enable slewed to 224 ps,
which sets its setup time at 91.7 ps. The global route stage's repair
stopped at -19.2 ps.

Commit ``2849d90`` gives the repair stage a step for such paths: before
the repairs, each input buffer whose port path has less than 20 ps of
setup slack at SS (``REPAIR_PORT_SLACK``) moves to the row edge nearest
its pin, 2 um clear of the macros, is legalized with the new cells and has
its nets routed again. On the global route database it would have moved
``input202`` 107.4 um east, to x = 271.8 um. In a, no input port was under
20 ps on the routed database, so the step moved nothing: the detailed route brought the worst path to -0.2 ps at
``u_stream_concat.next_lane[1]``, which the first pass's setup repair
fixed with one resize. After it, the worst setup path in the flow's
timing ends at an SRAM, ``u_strip_writer.bank3.memory/addr_in[3]``
(+14.4 ps).

In a, the first repair pass swapped 6 aclk chain buffers to SLVT (clk
minus aclk over all registers from -22.2 to -4.8 ps at SS), buffered 14
register clock nets whose far pins slewed over 55 ps at SS, and added 11
slew buffers and 87 hold buffers. The second buffered 1 clock net and added
2 slew buffers and 8 hold buffers. Every route of the repair ended with 0
violations, and none met DRT-1231.


The first sign-off and the clock slew step
==========================================

``make signoff-base`` ran the sign-off with ``--release --record``, which
``signoff`` refuses (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), and then the project's checks
on the placement estimate. ``signoff run signoff/spiht_enc.toml -j 8
--record`` on the second pass's database (04:53 to 05:27) then gave::

    SIGNOFF FAIL spiht_enc (not signed off): 27 passed; failed: electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 18 pins over; worst clkbuf_memory_1/A 0.3902 ns (at most 0.32),
      clkbuf_leaf_76_clk_regs/A 0.3897 ns (at most 0.32)

with the same 18 pins at TT and FF and in both modes, and setup +14.4 ps at
SS (``out_ready`` to the output stage's clock gate), hold +2.5 ps at SS
and +3.1 ps at FF. The 18 pins are on one net, ``clknet_4_15__leaf_clk_regs``:
its driver stands at x = 185.6 um, west of the plane-buffer SRAM columns,
and its 16 leaf buffers and 4 memory buffers all lie east of them, between
x = 226.1 and 269.9 um, on 299.6 um of wire. The flow's extraction gave the
same slews (390.2 ps at SS), and only this net has clock net inputs over
250 ps. ``repair_design`` leaves clock nets alone, and the repair stage
buffered only register clock pins.

Commit ``124cf24`` extends that step to the inputs of clock buffers and
clock gates over 250 ps at SS (``REPAIR_CLOCK_TREE_SLEW``, the Liberty
limit of 320 ps less the flow's 15% slew margin): they get a buffer at
their centroid, driven from their net. Both repair passes ran again on the
same final database (05:09 to 06:11).

Before the rerun, a dry run (``make -n``) from a second checkout that
shares the build folder restamped the cts and final stages: their recipes
call ``$(MAKE)``, which ``make -n`` runs, and the stage runner hashes the
RTL files' absolute paths, which differ between checkouts. The next run
in the first checkout then started the tree stage again; it was stopped
before it wrote anything, and both stamps were written again from the
first checkout's inputs with the stage runner and an empty command. The
global route stamp, which hashes the tree stage's stamp, matched the value
recomputed so, which shows that the tree stamp is the original one.

The second repair
=================

Pass 1 buffered the 20 inputs of ``clknet_4_15__leaf_clk_regs`` with the
14 register clock nets, and added 11 slew buffers and 302 hold buffers
(339 endpoints, against 98 in a), since the new buffer moved the clock of
those 16 leaves and 4 SRAMs. Its timing of the new nets falls back to wire
load models, and once routed and extracted the flow read setup at -65.5 ps
on ``out_ready`` to the output stage's clock gate. The same database timed
with the slow corner alone under ``constraints/flow.sdc`` reads that path
at +34.7 ps and the worst setup slack at +15.2 ps (at an SRAM's
``addr_in``, an estimate). The input delay counts from a register at the
clock's mean arrival, which arrives at 475.3 ps at SS with one corner
loaded; what the two-corner session takes, and so the cause of the
difference, was not traced. Sign-off times one corner at a time.

Pass 2 buffered one record emit leaf (3 pins over 55 ps), added 1 slew
buffer and 27 hold buffers, and, on the two-corner figure of -65.5 ps,
moved ``input202`` 106.4 um to x = 270.8 um. Its hold repair could not time
the new clock buffer's wire: ``signoff run -j 8 --record`` on its database
(stopped after 25 of its checks, to free the cores for the next pass) passed
``electrical`` (13 of 13) and failed only ``slack``::

    fail hold/func/SS: -0.003625 ns (at least 0), u_stream_concat.budget_words[0]$_DFFE_PP_/QN
      to u_stream_concat.gen_record[0].emit[0]$_DFF_P_/D; 2 of 24663 endpoints miss

Commit ``ea9ca0e`` adds a third pass of the same stage (``repair3``,
``repair3-final``), and sign-off, the hand-off and the ECO stage now take
its database. It buffered no clock net, added 6 hold buffers, swapped the
pins of 2 cells on the ``out_ready`` path, and left ``input202`` where pass
2 put it (7.0 um from its place). Its route ended with 0 violations. With
the slow corner alone, its database reads setup +15.2 ps and hold +12.1 ps
on the flow's extraction.

The layout of the third pass's final database (``flow/scripts/layout_image.py``
on its DEF):

.. image:: r18_route.png

Sign-off
========

``signoff run signoff/spiht_enc.toml -j 8 --record`` on the third pass's
final database (06:43 to 07:10) gave::

    SIGNOFF PASS spiht_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in ps, from ``build/signoff/full/report.json``; ``slack`` notes that
paths that touch an SRAM are estimates, since their views are typical only:

=====  ======  =======  ======  ==============================================
Mode   Corner  Setup    Hold    Worst paths
=====  ======  =======  ======  ==============================================
func   SS      +15.2    +12.1   ``stall`` to ``bank3.memory/addr_in[3]``
                                (estimate); record ``emit[2]``
func   TT      +143.9   +11.4   ``out_ready`` to the output gate's enable;
                                record ``emit[2]``
func   FF      +205.0   +5.4    ``out_ready``; lane 5 ``wd_in[22]``
                                (estimate)
shift  SS      +380.0   +12.1   ``rst_n`` to its synchronizer; as ``func``
shift  TT      +416.6   +11.4
shift  FF      +433.2   +5.4
=====  ======  =======  ======  ==============================================

The static drop was 1.03% on VDD and 1.09% on VSS, power 195.8 mW at TT on
``workload`` (174.5 mW in the SRAMs), both estimates by the ``power`` check's
note. Clock pin slew at TT peaked at 45.8 ps, the clk port registers
spread 31.2 ps at SS (limit 50), and ``size`` counted 42,930 cells. The
``record`` check wrote the figures to ``runs/signoff.csv``.

Own checks
==========

On the third pass's database: ``check-scan`` (every one of the 8 chains
shifts), ``check-mix`` (SLVT 6.2% of 57,785 cells) and ``check-util``
(48.47% routed, core 3:2 within 0.05%) passed. ``check-clock`` with
sign-off's SS parasitics failed::

    FAIL: corner slow: clk and aclk port-register means -22.9 ps apart, limit 20 ps
      corner slow: clk register skew 309.5 ps over its budget of 120 ps
      corner slow: clk mean insertion 457.9 ps over its budget of 450 ps
      corner fast: clk register skew 180.4 ps over its budget of 90 ps

The SRAM clock pins lie within 65.2 ps (SS) and 56.0 ps (FF) of the
register mean, inside the 75 ps budget. The checks that read the RTL alone
(``check-xprop``, ``check-trace``, ``check-latency``, ``check-mask``,
``check-packer``) passed in the first ``make signoff-base`` of this run, on
the same RTL.

``make check-m7`` passed (no signal or clock shape on M7, the 1,519
reserved tracks empty). ``make m7-study`` drew the top's wires on every
reserved M7 track and ran ``slack`` on both databases: setup moved by +0.1
ps at SS and -1.2 ps at TT in ``func``, hold by -0.7 ps at SS and -0.4 ps
at TT, and no endpoint newly fails.

Hand-off views
==============

``make -j3 handoff RUN='run 18'`` wrote the base's views from the third
pass's database into ``handoff/spiht_enc/``; ``make check-liberty`` passed
(every arc within 1 ps at SS, TT and FF; 712 setup and hold arcs and 228
clock-to-output arcs a corner), and ``make clock-slew-study`` gave the
figures of the integration notes (Clock pin slew). The pin list is
unchanged.

Not run
=======

The ECO stage was not run on this base, so the ECO revision has no
sign-off under the current constraints. Its margins in ``flow/eco.mk``
(setup 30 ps, hold 4 ps) lie above the base's own worst slack in the
flow's timing and must be set again before it runs. ``signoff run signoff/spiht_enc.toml -j 8 --release --out
build/signoff/release`` on the same database, on commit ``d327738`` with the
record written above (07:16 to 07:41), gave::

    SIGNOFF PASS spiht_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing 18 of 18 items.

