=====================================================================
Run 19: the ECO revision on run 18's base, with the SRAM check margin
=====================================================================

Run 19 is the ECO stage (``make eco``) on run 18's signed-off base
(``repair3/6_final.odb``), under the constraints of commit ``7aebae9``, which
give the SRAMs' setup and hold checks the same 10% as their delays, then
``make signoff-eco SIGNOFF_FLAGS="-j 8 --record"``, ``signoff run
signoff/spiht_enc_eco.toml -j 8 --release`` and the hand-off views of the
ECO revision. It ran in the checkout and build folder of run 18, whose base
stages, patch and register names were all skipped as unchanged. The stage
ran on 8 threads.

The port budgets' reference register
====================================

The constraints count every port budget from the register nearest the mean
clock arrival (``at_mean_arrival``), which they take as the input and output
delays' ``-reference_pin``. The register is chosen when the SDC is read. The
flow's sessions read the SDC before the extracted parasitics; sign-off reads
the SPEF before the SDC and again after it.

Three OpenSTA sessions on run 18's final database and its flow SPEF, under
``constraints/func.sdc``, gave:

=============  ===========  =========================================  ============  ==========  =======
Corners        Order        Reference register (clk)                   At SS (ps)    WNS (ps)    Hold FF
=============  ===========  =========================================  ============  ==========  =======
slow           SDC, SPEF    ``u_tree_sequencer.gen_half[1]``            444.4         +15.2       \-
                            ``.even_half[26]``
slow and fast  SDC, SPEF    ``gen_lane[2].u_plane_lane``                539.8         -55.2       \-
                            ``.write_data[37]``
slow and fast  SPEF, SDC,   ``u_stream_concat.gen_queue[4]``            \-            +15.2       +5.4
               SPEF         ``.data[53]``
=============  ===========  =========================================  ============  ==========  =======

The clk registers' mean arrival is 457.9 ps at SS and 283.8 ps at FF. In
the second session the chosen register arrives 81.9 ps after the mean at
SS and 60.8 ps after it at FF. Timed with wires, the first session's
register lies within 13.5 ps of the mean at both corners (13.5 ps early at
SS, 12.9 ps at FF), so the second session, which takes the register whose
larger offset is least, chose on other latencies: those without wires.
Its ``out_ready`` path
to the output stage's clock gate then reads 100.2 ps worse than in the
first session (1254.4 against 1154.2 ps of arrival, the same required
time), which is the -55.2 ps of the flow's two-corner figures in run 18.
With the SPEF read first, the two-corner session reads sign-off's setup
(+15.2 ps) and FF hold (+5.4 ps).

Commit ``00e976e`` makes the ECO stage load the base's SPEF before and
after the SDC and time the base first; its ``eco_base`` line reads
``WNS 15.2, hold SS 12.1, hold FF 5.4``, sign-off's figures. The hand-off's
interface slack (``flow/scripts/handoff_margins.tcl``) reads the SPEF first
too. Written again from run 18's database, the base's
``spiht_enc_margins.csv`` reads ``out_ready`` setup 31.9, 143.9 and 205.0
ps at SS, TT and FF, equal to sign-off's TT and FF figures, where the old
order gave 45.0, 154.3 and 229.0 ps. The repair stage and the final report
still read the SDC first (README, Open items).

The same commit sets the stage's margins under run 18's base: setup
margin 10 ps with a gap of 5 ps (a round follows while setup is under
5 ps), and hold margin 4 ps, against the base's +15.2 ps of setup and
+5.4 ps of FF hold. The old margins (30, 10 and 4 ps) were set under run
11's base.

The first attempt
=================

On commit ``00e976e`` (08:45 to 09:43; the stage's timing in ps, SS setup
and SS and FF hold, with ``constraints/flow.sdc``):

============  ========  =========  =======  =======  ============
Step          WNS       TNS        Hold SS  Hold FF  Disturbance
============  ========  =========  =======  =======  ============
base          +15.2     0          +12.1    +5.4     \-
routed patch  -112.1    -2,353.4   -7.1     -21.3    322
round 1       +14.1     0          +15.8    +4.1     385
============  ========  =========  =======  =======  ============

After round 1 setup and hold met, and one net missed its slew limit: a
session on the round's database read ``hold16572/Y`` (a hold buffer that
round 1 added) at 358.3 ps and its load ``_64887_/A`` at 367.1 ps, against
320 ps. The stage then ran a whole second round: ``repair_design`` put 2
buffers on that net, the hold repair with its 4 ps margin found 57
endpoints under the margin and added 12 hold buffers, and the setup passes
added 5 buffers and made 8 resizes. The disturbance reached 417 cells
and the stage stopped before route 3, as it is written to::

    ECO disturbance before route 3: 386 added, 0 removed, 17 resized, 14 moved, 417 in all, margin -17
    Error: eco_stage.tcl, 80 ECO disturbance of 417 cells exceeds ECO_CELL_LIMIT (400), stopped before route 3

Commit ``0b0547c`` makes a round repair hold only when hold misses and
setup only when setup is under the floor; slew is repaired in every round.

The stage
=========

On commit ``0b0547c`` the stage ran again from the start (09:47 to 11:10,
4,984 s). Up to the end of round 1 its log and figures equal the first
attempt's, line for line in the counts above, so at 8 threads the stage
repeated exactly:

============  ========  =========  =======  =======  ============  ===========  ========
Step          WNS       TNS        Hold SS  Hold FF  Disturbance   Nets routed  Route
============  ========  =========  =======  =======  ============  ===========  ========
routed patch  -112.1    -2,353.4   -7.1     -21.3    322           1,126        20:42
round 1       +14.1     0          +15.8    +4.1     385           277          19:32
round 2       +14.1     0          +15.8    +3.5     387           8            17:59
============  ========  =========  =======  =======  ============  ===========  ========

Round 1 repaired setup, hold and slew (``ECO misses: setup 1, hold 1, slew
0``), round 2 slew alone (``setup 0, hold 0, slew 1``): ``repair_design``
put 2 buffers on the one net, and nothing else changed. Every route took
one attempt, ended with 0 violations and met no DRT-1231; the route time
is mostly pin access, so 8 nets took 18 minutes. Before each route the
stage stripped 519, 129 and 5 nets of unchanged cells within 0.5 um of a
changed cell.

The disturbance is 387 cells against the limit of 400 (``8_eco_cells.txt``,
``make -C flow check-eco-cells``): 369 added (310 patch gates, 12 new
flops, 21 rebuffers, 18 hold buffers, 6 wire buffers, 1 split and 1 slew
buffer), 10 base cells resized and 8 of them also moved. The resized cells
are on the patch's paths into the lanes' counters: ``place6027`` (``BUFx5``
LVT to ``BUFx16f`` SLVT), and ``place6036`` and eight gates swapped from
LVT to SLVT.

.. image:: r19_eco_cells.png

The picture (``runs/picture.py`` on the ECO's final DEF, the 379 cells
named in ``8_eco_cells_list.txt`` in red) shows the patch in the channels
beside the centre SRAM columns, as in run 13.

``make -C flow eco-final`` (in ``make signoff-eco``) wrote the final
database and GDS; its timing report reads setup -58.2 ps, the two-corner
figure of the reference register chosen without wires.

Sign-off
========

``make signoff-eco SIGNOFF_FLAGS="-j 8 --record"`` (11:22 to 12:08) ran the
sign-off with ``--record`` and the project's checks::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spiht_enc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Slack in ps, from ``build/signoff/eco/report.json``:

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +14.1    +15.8
func   TT      +143.5   +13.3
func   FF      +204.4   +3.5
shift  SS      +380.6   +15.8
shift  TT      +417.0   +13.3
shift  FF      +433.6   +3.5
=====  ======  =======  ======

The worst setup path at SS runs from ``gen_lane[10].u_plane_lane.seg_done``
through the patch's decoder to ``gen_lane[1].u_plane_lane.seg_bits[13]``,
and the worst hold path at FF from
``u_stream_concat.gen_record[0].start[92]`` to
``u_stream_concat.next_start[4]``; neither touches an SRAM, so neither is an
estimate. At TT and FF setup the worst path is the base's ``out_ready`` to
the output stage's clock gate.

``electrical`` passed (13 of 13; worst slew 307.2 ps at SS on a record emit
register's D, against 320), ``clocks`` passed (clock pin slew 45.7 ps at
TT), ``routing`` (6 of 6), ``drc`` (3 of 3), ``lvs`` (7 of 7) and
``frozen`` (6 of 6, the ports, pins, pin order, outline and clock tree
kept). ``ir`` gave 1.03% on VDD and 1.09% on VSS, and ``power`` 195.8 mW
at TT (174.5 mW in the SRAMs); both take the SRAMs' power from their
typical views and are estimates. Mutants: 29 of 30 and 19 of 20 in
control.

The project's checks in the same run:

===================  ======  =================================================
Check                Result  Figure
===================  ======  =================================================
check-eco-cells      pass    387 cells disturbed, limit 400
check-scan           pass    11,352 scan flops on 8 chains, every chain shifts
check-mix            pass    SLVT 6.3% of 58,154 cells
check-util           pass    48.53%; core 3:2 within 0.05%
check-trace-eco      pass    the packer reproduces the reference port trace
check-latency-eco    pass    within 8 cycles on every lane and slot
check-clock          fail    register skew 322.7 ps at SS and 186.7 ps at FF
                             (budgets 120 and 90), mean insertion 460.3 ps at
                             SS (450), clk minus aclk -20.3 ps at SS (limit
                             20) and -8.0 ps at FF; SRAM clock pins 63.0 and
                             54.8 ps from the register mean (75, estimate)
===================  ======  =================================================

The clock tree is the base's with the 12 new flops on its leaves, so
``check-clock`` fails on the same budgets as the base's
(``signoff/pending``).

``signoff run signoff/spiht_enc_eco.toml -j 8 --release --out
build/signoff/eco_release`` on the same database (12:05 to 12:43), with the
record that the first run wrote, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS spiht_enc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its two surviving mutants are those that the project already lists: the
open-position mask bit in ``lane_packer.sv`` (README, Open items) and
``return_valid`` stuck at 1 in ``tree_sequencer.sv`` (``signoff/pending``,
row ``eco_mutant_return_valid``).

Hand-off views
==============

``make -j3 handoff RUN='run 19' REVISION=spiht_enc_eco`` wrote the ECO's
views from its final database (commit ``0b0547c``), and ``make
check-liberty REVISION=spiht_enc_eco`` passed: every arc within 1 ps of
the block's own timing at SS, TT and FF (127 s). The abstract and the pin
list are unchanged from run 13's. Its interface slack reads ``out_ready``
setup at 30.6 ps at SS.

``make clock-slew-study REVISION=spiht_enc_eco`` (765 s) gave the worst
hold at FF as +3.5 ps with the constraints' driver and for every pair of
pin slews with ``aclk`` no slower than ``clk``; it falls to +1.1 ps at 30
and 60 ps and to -0.8 ps at 10 and 60 ps (``clk`` and ``aclk``), on paths
from ``clk`` registers into ``u_axi_regs.sent_sample``, as in the base.

Not run
=======

``make signoff`` of both revisions from a clean clone. The repair stage
and the final report were not changed to read the SPEF first, so the
flow's own two-corner figures of the base stay as run 18 gave them.
