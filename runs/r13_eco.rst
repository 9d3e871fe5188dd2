======================================================
Run 13: the ECO stage with the router's patches kept
======================================================

Run 13 ran the ECO stage of commit ``168a4f4`` on run 11's base database
(``repair2/6_final.odb``, the signed-off base) and the whole sign-off of the
ECO revision on its result, as a release run.

Why run 12's routing broke
==========================

Run 12's ECO database failed ``routing`` (22,794 M2 ``Min_Area`` markers
among 32,810) and ``drc`` (25,240 ``V1.M2.EN.2``) all over the die, and its
DEF wrote every net as one ordered path with no patch rectangles, where the
base's DEF holds the router's ``RECT`` patches. A count of the patch shapes
in each database (odb wire decoder, ``RECT`` opcodes) found the cause:

======================================================  ==============  ====================
Database                                                Patch shapes    Nets with patches
======================================================  ==============  ====================
base, ``repair2/6_final.odb``                           90,418          34,631
run 12, ``eco/8_eco_patch.odb``                         0               0
the base after ``extract_parasitics``, written again    0               0
======================================================  ==============  ====================

OpenRCX orders each net's wires before it extracts them and writes them back
without the patches. The stage extracted in its own session after every
route, so every routed database that it wrote had lost them, though each
detailed route had ended with 0 violations. The 8 short M2 segments that the
GDS merge joined and lost also came from the ordered paths, not from the
incremental router as run 12's record supposed.

Commit ``168a4f4`` writes the database first and extracts from that file in
a separate OpenROAD process. A trial on the base database wrote a checkpoint
with all 90,418 patch shapes, and read setup +33.7 ps from the new SPEF, the
flow's figure for that database.

Why the repair estimates were light
===================================

Each of run 12's rounds ended 48 to 78 ps better on the resizer's estimate
than on the routed wires: a resized cell's nets are estimated again from
placement, which puts the decoders' long nets (17 to 25 fF extracted) at a
fraction of their load. The setup repair now runs in passes (up to 6), and
each pass reads the SPEF again, which gives back the extracted wires of every
net whose driver and loads are unchanged, and repairs only while setup
misses the margin on that reading. A trial on run 12's round-3 checkpoint,
without routing, read -15.8 ps, then -3.7, -0.7, +21.0 and +28.2 ps after
four passes, where each pass had claimed +32.0 ps on its estimate.

The stage
=========

``make -C flow eco`` (8 threads, 1 h 52 min, peak 33.7 GB in the detailed
router). The patch phase repeated run 12's exactly. Round 1 read, in its six
setup passes::

    ECO setup pass 1: worst setup slack -120.6 ps with the SPEF read again
    ECO setup pass 2: worst setup slack -87.8 ps with the SPEF read again
    ECO setup pass 3: worst setup slack -41.8 ps with the SPEF read again
    ECO setup pass 4: worst setup slack -23.2 ps with the SPEF read again
    ECO setup pass 5: worst setup slack -23.2 ps with the SPEF read again
    ECO setup pass 6: worst setup slack -9.5 ps with the SPEF read again

Routed and extracted, round 1 met the margin, so no second round ran:

==========  ========  ========  =======  =======  ======================================
Step        WNS (ps)  TNS (ps)  Hold SS  Hold FF  What the step did
==========  ========  ========  =======  =======  ======================================
patch       -118.9    -856.9    -35.1    -66.7    322 cells, 582 nets, 0 violations
round 1     +32.0     0         +12.5    +5.1     73 cells added or resized, 147 nets
==========  ========  ========  =======  =======  ======================================

The flow's worst path after round 1 is the base's ``out_ready`` path into
the output clock gate, not an ECO path. The disturbance
(``8_eco_cells.txt``)::

    ECO disturbance: 364 added, 0 removed, 17 resized, 12 moved, 393 in all

against the limit of 400, with 381 cells named (a resized cell that the
legalizer also moved counts twice). The 42 cells beyond the patch are
8 slew buffers, 15 hold buffers and 19 setup buffers. The 17 base cells
resized are threshold-voltage swaps to SLVT and upsizes on the decoder and
lane-adder paths, among them ``place6030`` (``BUFx3`` to ``BUFx12f``) and
``_72604_``. The margin to the limit is 7 cells, so a larger repair would not
fit.

.. image:: r13_eco_cells.png

The picture (``runs/picture.py`` on the final DEF, the 381 cells of
``8_eco_cells_list.txt`` in red) shows the patch in the channels beside the
centre SRAM columns, as in run 12.

``make -C flow eco-final`` then wrote the GDS. The merge gave no warning
about joined paths (8 in run 12), and the final database holds 91,166
patch shapes.

The sign-off runs
=================

``make signoff-eco SIGNOFF_FLAGS='--release -j 10'`` (``signoff`` 1.6d) on
the ECO's final database passed every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for spiht_enc_eco: run once with --record, and commit it
    SIGNOFF FAIL spiht_enc_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/spiht_enc_eco.toml --record -j 12`` on the same
database then wrote the ECO's rows of ``runs/signoff.csv`` and gave::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spiht_enc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``signoff run signoff/spiht_enc_eco.toml --release -j 8`` after it
gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS spiht_enc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

so release 1.0 of the ECO revision has its release sign-off, on the sign-off
configuration of commit ``97429c1`` (unchanged since) and the stage of
commit ``168a4f4``.

Slack in ps, from ``build/signoff/eco/timing``:

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +1.9     +12.5
func   TT      +134.8   +9.9
func   FF      +198.6   +5.1
shift  SS      +383.0   +12.5
shift  TT      +418.7   +9.9
shift  FF      +435.5   +5.1
=====  ======  =======  ======

The worst setup path at SS is the base's, from ``out_ready`` to the enable
of ``u_stream_concat.u_output_gate``, at +5.4 ps in the base's sign-off. Its
input delay follows the clock of a lane's write-data register, which arrives
1.9 ps later in the ECO database, and the port's own arrival is 1.7 ps
later::

    0.4528 ^ gen_lane[7].u_plane_lane.write_data[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.9528 ^ input external delay
    1.1516   data arrival time
    1.1535   data required time
    0.0019   slack (MET)

``routing`` passed (6 of 6), ``drc`` passed (3 of 3, the deck on 120 of the
die's 600 windows), ``lvs`` passed (7 of 7), ``ir`` gave 0.95% on VDD and
1.01% on VSS, and ``frozen`` passed with the ports, pins, pin order, outline
and clock tree kept. The project's checks after the first run:

===================  ======  =================================================
Check                Result  Figure
===================  ======  =================================================
check-eco-cells      pass    393 cells disturbed, limit 400
check-scan           pass    11,352 scan flops on 8 chains, every chain shifts
check-mix            pass    SLVT 6.7% of 54,485 cells
check-util           pass    48.3%
check-trace-eco      pass    traces equal on ``workload``, ``full``, ``eco_full``
check-clock          fail    register skew 246.5 ps at SS (budget 120), clk
                             and aclk -22.0 ps at SS (limit 20), as the base
===================  ======  =================================================

The clock tree is the base's, with the four new flops on its leaves, so
``check-clock`` fails on the same budgets as the base's (own rows in
``signoff/pending``). ``make check-liberty REVISION=spiht_enc_eco`` passed on
the hand-off views written from this database, and the pin list is unchanged.

Not run
=======

``make check-latency`` in the ECO revision. ``python3 checks/latency.py``
with every RTL file replaced by its copy in ``build/eco/rtl`` measured 7
cycles at every slot on ``workload`` and ``full``, and then failed::

    FAIL: full: no issue was held by a stall, so the case did not exercise one

since the ECO revision has no buffer-full stall. Also not run: ``make signoff`` of both
revisions from a clean clone (the base's rebuild alone takes about four
hours; run 11 rebuilt it from an empty build folder to the same SHA-256).
The stage ran once at 8 threads, so its repeatability was not shown again
on this commit.
