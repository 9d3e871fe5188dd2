=====================================================================
Run 12: the base's release run, the M7 study on it, and the ECO stage
=====================================================================

Run 12 works on run 11's base database (``repair2/6_final.odb``, SHA-256
``d2b7ea52...``, the same as run 9's). It ran the base's release sign-off and
the reserved-M7 study on that database, and the ECO stage on it twice.

The base's release run
======================

``signoff run signoff/spiht_enc.toml --release -j 4`` (``signoff`` 1.6d, 63
minutes while the ECO stage ran beside it) gave::

    SIGNOFF PASS spiht_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of run 9: setup +5.4 ps (SS, ``func``), hold +5.0 ps (FF),
IR drop 1.01%, 0 router and deck violations, mutants 29 of 30 and 20 of 20,
and ``record`` passing on ``runs/signoff.csv``. Nothing was open or pending in
the sign-off configuration, so release 1.0 of the base revision has its
sign-off.

Reserved M7 tracks on the signed-off database
=============================================

``make check-m7`` on run 11's database found no signal or clock wire, via or
pin on M7 (routed segments on M2 to M6 only), and no block shape on any of
the 1,519 reserved tracks. ``make m7-study`` then ran ``signoff run --only
slack -j 4`` on a plain copy of the database and on a copy with a
minimum-width M7 wire on every reserved track (``build/m7study``). The plain
copy gave exactly the sign-off figures. In ps:

=====  ======  =====  ========  ========  ======
Mode   Corner  Check  Without   With      Change
=====  ======  =====  ========  ========  ======
func   SS      setup  +5.4      +2.0      -3.4
func   SS      hold   +11.7     +12.3     +0.6
func   TT      setup  +137.0    +134.9    -2.1
func   TT      hold   +9.1      +9.6      +0.5
func   FF      setup  +198.6    +194.4    -4.2
func   FF      hold   +5.0      +5.3      +0.3
shift  SS      setup  +383.8    +383.8    0
shift  SS      hold   +11.7     +12.3     +0.6
shift  TT      hold   +9.1      +9.6      +0.5
shift  FF      hold   +5.0      +5.3      +0.3
=====  ======  =====  ========  ========  ======

No endpoint fails with the top's wires drawn, in any mode or corner, so the
margin that the repair leaves at SS covers them: the signed-off database
stands with the wires in. As in run 8, the timer grounds the coupling
capacitance, so crosstalk from the top's buses switching is not analysed.

The ECO stage, first attempt
============================

The stage of commit ``07beef1`` (``make -C flow eco``, 8 threads) repeated
run 11's patch phase exactly (322 cells, 582 nets routed with 0 violations,
setup -119.1 ps, hold -35.1 / -66.8 ps at SS / FF on the extracted patch).
Round 1 then passed where run 11 stopped: 8 slew buffers, 11 hold buffers,
and a setup repair that ended at +11.6 ps on its own estimate (25 cells
added or resized, 52 nets routed clean). Extracted, round 1 gave::

    Timing: eco_repair1 WNS   -83.8  TNS    -424.3  hold SS    8.3  hold FF    2.1

Round 2 stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_cell_102/Y'
    and net 'eco_net_101' at grid (225435, 102885): found route to 9 pins, expected 10

after ``Missing route to pin eco_cell_112/B in net eco_net_101`` warnings.
The sizing just before it had swapped pins on ``eco_cell_112``; the
rebuffering builds its trees from the global routes, and the incremental
router updates a net's route only when it is closed. Three trials on the
base database (``repair_timing -setup -setup_margin 60`` to force
rebuffering on base nets) showed:

- with the incremental route open, as in the stage: no error, and
  ``RSZ-0075 makeBufferedNet failed`` warnings on base nets that have no
  global route, which the repair then leaves unbuffered;
- with no incremental route open: a crash (signal 11 in
  ``grt::GlobalRouter::getPinGridPositions``);
- with a hold repair first (28 hold buffers) and the route closed and opened
  again before the setup repair: no error.

Commit ``329fbbc`` therefore swaps no pins within a round and closes and
reopens the incremental route after the slew and hold repairs. It also
raised the setup margin from 10 to 30 ps, the hold margin from 2 to 4 ps and
the rounds from 2 to 3, with a round following while setup is under 20 ps,
and writes a database and SPEF after the patch and after each round.

The ECO stage, second attempt
=============================

The stage of commit ``329fbbc`` (8 threads, 2 h 51 min, peak 30.5 GB in the
detailed router) ran to its end. From
``build/flow/logs/asap7/spiht_enc/eco/8_eco.log``:

==========  ========  ========  =======  =======  ======================================
Step        WNS (ps)  TNS (ps)  Hold SS  Hold FF  What the round did
==========  ========  ========  =======  =======  ======================================
patch       -118.9    -856.9    -35.1    -66.7    322 cells, 582 nets, 0 violations
round 1     -43.4     -63.3     +12.6    +5.1     37 cells added or resized, 73 nets
round 2     -25.1     -80.1     +12.7    +4.9     4 cells, 10 nets
round 3     -15.8     -37.0     +12.7    +4.9     1 cell, 4 nets
==========  ========  ========  =======  =======  ======================================

Every round routed with 0 violations. The disturbance (``8_eco_cells.txt``)::

    ECO disturbance: 347 added, 0 removed, 3 resized, 1 moved, 351 in all

against the limit of 400. The 25 cells beyond the patch are 15 hold buffers
(``HB4xp67``), 6 slew buffers, 2 load-splitting and 2 rebuffering buffers; the
base cells changed are ``place6030`` (``BUFx3`` to ``BUFx6f``),
``place4201`` (to SLVT, and moved) and ``_72604_`` (``AO21x1`` to SLVT).

.. image:: r12_eco_cells.png

The picture (``runs/picture.py``, with the 351 added, resized and moved cells
of ``8_eco_cells_list.txt`` in red) shows the patch in the two channels
beside the centre SRAM columns, where the truncation-plane flops and the
decoders sit, while the lanes that they drive spread over the die.

Sign-off's timer agrees with the flow's on these paths:
``signoff run signoff/spiht_enc_eco.toml --only slack -D eco_odb=...
8_eco_repair2.odb`` gave -25.08 ps on the same path as the flow's -25.1 ps
(5 endpoints failing, 80.1 ps in all). The base's gap between the flow
(+33.7 ps) and sign-off (+5.4 ps) lies on other paths, so the setup margin
of 30 ps is not needed to cover it on the ECO's paths.

The final database
------------------

``make -C flow eco-final`` wrote the GDS, and ``make signoff-eco
SIGNOFF_FLAGS='-j 10'`` ran the whole sign-off on it. Its slack check::

    FAIL  slack  35 of 36 items passed
      fail setup/func/SS: -0.015758 ns (at least 0),
      gen_lane[10].u_plane_lane.seg_done$_SDFF_PN0_/QN to gen_lane[12].u_plane_lane.seg_bits[13]$_SDFFE_PN0P_/D;
      4 of 24697 endpoints miss, by 0.037 ns in all

and its ``lvs`` check::

    FAIL  lvs  6 of 7 items passed
      fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS:
      on M2 at 262.194 47.097 um, on M2 at 152.754 77.337 um, on M2 at 152.754 81.963 um,
      on M2 at 238.254 82.575 um, on M2 at 262.194 85.977 um and 3 more

The GDS merge of ``eco-final`` (KLayout reading the DEF) warned 8 times::

    Warning: Joining path (or parts of it) because of short-edged begin or end
    segments (layer M2 (20/0), first point 953460,330300) ...

at 8 points (in DEF units of 0.25 nm). Those checked lie at the same y and
within 0.3 um in x of a reported missing wire: 953460, 330300 is 238.365,
82.575 um (reported 238.254, 82.575), 612180, 309348 is 153.045, 77.337
(152.754, 77.337) and 1049220, 343908 is 262.305, 85.977 (262.194,
85.977). The incremental router left
M2 wires with short end segments, which the base's full route did not
(its merge gave no such warning), and the reader loses them; the exact
shapes were not examined. So ``spiht_enc_eco``
is not signed off. The other checks' results are in the section on the
sign-off run below.

Where the last 15.8 ps are lost
-------------------------------

Round 3's worst path runs from lane 10's ``seg_done`` through the base's
buffers ``place6040`` (fanout 19) and ``place6030`` (fanout 39), the new
``eco_cell_48``, the repair's ``rebuffer12935`` (24.7 fF), ``eco_cell_116``
and ``eco_cell_118`` into lane 12's adder, and ends through the base cell
``_72604_`` (``AO21x1``, one load on a 20.0 fF wire, 228 ps of slew, 91.6 ps)
at ``gen_lane[12].u_plane_lane.seg_bits[13]``. The other failing endpoints
start at the truncation-plane flop ``eco_flop_8`` and run through four new
decode gates that each drive 17 to 23 fF.

Each round's repair estimated its result well above the routed one: +34.3,
+30.1 and +32.0 ps (after the sizing of round 3) against -43.4, -25.1 and
-15.8 ps routed. The repair changes the master of a cell whose wires stay
as they are, and the timer then estimates that cell's nets again from
placement, which puts the long patch nets at a fraction of their extracted
load. The next attempt should read the extracted parasitics again after each
sizing step, so that resized cells keep the routed load of their nets, and
give the decoders of the truncation plane one copy per lane column, so
that no new gate drives a wire across the die. Neither has been run.

Hand-off views of the ECO revision
==================================

``make -j3 handoff REVISION=spiht_enc_eco RUN='run 12'`` wrote the views of
the ECO's final database (SHA-256 ``cc0b4abe...``) to
``handoff/spiht_enc_eco/``, one session per corner, and ``make check-liberty
REVISION=spiht_enc_eco`` passed: every arc within 1 ps of the block's own
timing at SS, TT and FF. The pin list is byte-identical to the base's. The
views come from a database that is not signed off.

The sign-off run
================

``make signoff-eco SIGNOFF_FLAGS='-j 10'`` (``signoff`` 1.6d) on the ECO's
final database. These checks pass: lock, placement, size, structure, bench,
design, parasitics, electrical, corners, grid, crossings, coverage, frozen
(ports, pins, pin order, outline and clock tree kept, with the new flops
excepted), equiv, macros, exceptions, clocks, sdc, constrained, power,
gatesim (24 of 24), rtl (6 of 6) and mutants. rebuilt and antenna are not
applicable. Four fail:

- ``slack`` and ``lvs``, as above;
- ``routing``, 5 of 19 items: the router-rule check finds 32,810 markers on
  21,172 nets, among them 22,794 ``Min_Area`` on M2, 2,046 on M3 and 4,024
  ``Corner_Spacing`` on M3, spread over the whole die (x 0.1 to 291.5 um,
  y 0.1 to 187.2 um), not only around the patch
  (``build/signoff/eco/routing/violations.txt``);
- ``drc``, 2 of 8 items: the 8 lost wires, and on the deck 25,240
  ``V1.M2.EN.2`` (enclosure of V1 by M2), 2,291 ``M3.S.6``, 367 ``M2.S.6``,
  31 ``V1.S.3`` and 3 ``M2.S.2``, which stock blocks do not break.

The base's database passes both checks with the same ``signoff``, and every
detailed route of the stage reported 0 violations, so the stage's routing
changed wires all over the block in a way that the router's own check does
not see. Which step did it was not found in this run: ``--only routing`` on
the patch's and round 3's checkpoints was started at the end and had not
finished. The checks ``ir``, ``goals``, ``faults`` and ``record`` and the
project's own checks after the sign-off run had not finished either when this
record was written.

Not run
=======

The ECO's release run (it cannot pass while slack and lvs fail), and any
repair of the 4 failing endpoints or of the 8 lost wires on the routed ECO
database.
