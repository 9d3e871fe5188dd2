=====================================================================
Run 16: the ECO stage with each route in a process of its own
=====================================================================

Run 16 ran on run 15's clean clone, on the same machine: ``make
signoff-base`` on run 15's base database, and ``make
signoff-eco`` with the ECO stage of commit ``65b5a53``, which routes in
processes of their own. Both ran in the clone's own build folder, so every
flow stage of the base was skipped by its content hash, and the ECO's
synthesis, register names and patch were skipped too (their inputs are
unchanged since run 15).

Why run 15's fallback rerouted the whole die
============================================

Run 15's first patch route stopped in its third iteration with DRT-1231 on
``u_stream_concat.tag2_header[0]$_SDFF_PN0_/SE``, and the fallback's second
route began with 21,991 violations and 474,291 um of wire. Two things were
read on run 15's base database (``repair2/6_final.odb``) and in the router's
source:

- The pin. ``SDFHx1``'s SE pin has an M2 bar (0.21 to 1.23 um in the cell)
  besides its M1 shapes, as do its D and SI pins and the SE pins of the
  other scan flops. The base wire of ``net6152`` meets the flop (``MX`` at
  175.50, 109.89 um) with an M2 segment that ends at x = 176.700 um on that
  bar and a ``VIA23`` at 176.805 um; the pin's stored preferred access point
  is on M1 at the other end of the cell (0.225, 0.153 um in the cell). The
  router's search and repair takes a pin into a worker when a wire of the
  net ends on the pin's shape inside the worker, and raises DRT-1231 when
  none of the pin's access points lies inside it. A worker edge that falls
  between the two ends of that bar thus stops the route.
- The fallback. A ``detailed_route`` that stops leaves the router's own copy
  of the design holding the wires of the iterations it finished, which it
  never wrote to the database. The stage's second ``detailed_route`` in the
  same session read only the changes since (no "Reading design" in run 15's
  log) and so started from that copy, with the 580 patch nets routed there
  but stripped in the database.

Commit ``00d9d09`` therefore runs each detailed route of the stage in an
OpenROAD process of its own on the database that the stage writes just
before it (``8_eco_routeN_M.odb``), and takes every signal net's wire back
from the database that the process writes, with each net's wire length and
shape count checked against the file. When the process stops with
DRT-1231, the stage strips the nets of every cell within 2 um of the named
pin in its own database, gives them new guides, and starts a new process,
up to ``ECO_ROUTE_ATTEMPTS`` (3) attempts. A trial that took every wire of
run 15's base database into a session holding the same database wrote a
DEF identical to the one written straight from the file.

The stage
=========

``make -C flow eco`` (within ``make signoff-eco``, 8 threads), 02:22 to
05:02 (2 h 40 min), each route's process at 26.7 to 29.5 GB peak. The patch
phase repeated runs 14 and 15: 322 cells added and legalized, 2 resized for
slew, and the new cells sized from -195.7 to -63.9 ps of setup on placement
estimates; 580 nets to route.

=============  =========  ==================================================  ==========
Route          Time       Violations after each iteration                     Result
=============  =========  ==================================================  ==========
patch, 1       47 min     2,951; 251; then DRT-1231 on the same SE pin         stopped
patch, 2       43 min     3,339; 276; 220; 5; 0                               routed
round 1        46 min     1,227; 72; 37; 3; 3; 0                              routed
=============  =========  ==================================================  ==========

The first attempt repeated run 15's first route to the violation count and
stopped on the same pin. The second attempt, with 163 nets around that pin
stripped in the stage's own database, began at 3,339 violations, not
21,991, and routed clean. Each route's process reads every net's guides
(559,918 for the patch, 560,016 for round 1), as the stage's routes did
before. Wire after the last route:
472,736 um (the base: 465,355 um).

The flow's figures (``stage_timing.txt``, SS in ``func`` with the repair
constraints and the flow's extraction)::

    eco_patch  WNS  -137.9  TNS   -2533.4  hold SS    7.5  hold FF  -23.5
    eco_repair1 WNS    41.0  TNS       0.0  hold SS    9.3  hold FF    1.0

The patch starts worse than on run 11's base (run 13: -118.9 ps, TNS
-856.9 ps). Round 1's six setup passes read -142.9, -104.6, -68.8, -29.0,
-46.8 and -2.9 ps with the SPEF read again; it added 12 slew buffers, 5
hold buffers and 25 setup buffers, and resized cells in every pass (91 cells
added or resized in the round). Routed and extracted, it met the margin, so
no second round ran. The worst path in the flow is the base's ``out_ready``
path into the output clock gate, as in run 13. The disturbance
(``8_eco_cells.txt``)::

    ECO disturbance: 364 added, 0 removed, 20 resized, 16 moved, 400 in all

which is the specification's limit of 400 exactly, with 384 cells named;
run 13 on run 11's base counted 393. The 20 base cells resized are threshold
voltage swaps and upsizes on the decoder, the lane adders and the
concatenator's buffers (``place6030`` ``BUFx3`` to ``BUFx12f``, as in run
13). A base that needs more repair would exceed the limit: the stage has no
margin left on this one.

.. image:: r16_eco_cells.png

The picture (``runs/picture.py`` on the final DEF, the 384 cells of
``8_eco_cells_list.txt`` in red) shows the patch in the channels beside the
centre SRAM columns, as in runs 12 and 13.

The base's sign-off
===================

``make signoff-base`` in the clone (02:20 to 03:29, 1 h 09 min, peak 10.1
GB, beside the ECO stage) skipped every flow stage and ran the sign-off and
the project's checks on run 15's base database. The clone was at commit
``518d8bd`` when it started and was moved to ``65b5a53`` during the run;
the two differ only in the ECO stage's files and ``eco/README.md``, which
the base's sign-off does not read. ``signoff`` 1.6d gave::

    SIGNOFF PASS spiht_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the ``record`` check passing (18 of 18 items, against
``runs/signoff.csv``). Slack in ps, from ``build/signoff/full/report.json``:

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +13.6    +23.2
func   TT      +144.3   +13.1
func   FF      +205.8   +5.4
shift  SS      +381.5   +23.2
shift  TT      +417.7   +13.1
shift  FF      +434.3   +5.4
=====  ======  =======  ======

These equal run 14's sign-off figures (+13.6 ps setup at SS, +5.4 ps hold at
FF). IR drop 0.96% (VDD) and 1.02% (VSS). The project's checks passed but
``check-clock``, as on runs 9 and 14: clk and aclk port-register means
-23.8 ps apart at SS (limit 20), register skew 208.8 ps at SS and 136.4 ps
at FF (budgets 120 and 90), memory pins within 54.3 ps of the register mean
(75). These stand in the pending rows ``clock_balance`` and
``clock_tree_budget``.

The ECO's sign-off
==================

After the stage, ``make signoff-eco`` ran ``eco-final`` (GDS written at
05:11) and ``signoff run signoff/spiht_enc_eco.toml`` (``signoff`` 1.6d,
ended 06:24) on the ECO's final database, then the ECO's own checks; the
whole target took 4 h 09 min from 02:22, with a peak of 30.2 GB. Sign-off
gave::

    SIGNOFF PASS spiht_enc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed against run 15's base database: 0 changes in ports,
pins, pin order, outline and clock tree (the configuration's
``frozen.except`` allows 12, and names none that did not change).
``record`` passed (17 of 17 items, against the ECO's rows of
``runs/signoff.csv``), and the mutants caught 29 of 30 and 19 of 20, with
mutants 4 and 104 surviving as in run 13.
Slack in ps, from ``build/signoff/eco/report.json``:

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +13.2    +9.3
func   TT      +144.2   +7.5
func   FF      +204.8   +1.0
shift  SS      +383.8   +9.3
shift  TT      +419.3   +7.5
shift  FF      +436.2   +1.0
=====  ======  =======  ======

The worst setup path is the base's, ``out_ready`` to the enable of
``u_stream_concat.u_output_gate``. The worst hold path at FF is the ECO's,
``eco_flop_8`` to ``gen_lane[10]``'s packer ``word_valid`` at +1.0 ps, thinner
than run 13's +5.1 ps. The flow's extraction read +1.0 ps as well, under
the 4 ps margin that the round's hold repair aims at before its route. IR drop 0.96% (VDD) and
1.02% (VSS), routed wire 472,740 um, power 195.5 mW.

The ECO's own checks (``build/signoff/eco_summary.tsv``): ``check-eco-cells``
(400 against the limit of 400), ``check-scan`` (11,352 scan flops on the 8
chains, all shifting), ``check-mix`` (SLVT 6.7%), ``check-util``,
``check-trace-eco`` and ``check-latency-eco`` passed. ``check-clock``
failed as on the base: clk and aclk port-register means -23.6 ps apart at
SS, register skew 233.4 ps at SS and 137.2 ps at FF, memory pins within
54.8 ps of the register mean.

What this shows
===============

The ECO stage now completes on a rebuilt base: run 15's base, which stopped
runs 14's and 15's stages, gives a signed-off ECO revision with the stage's
fallback used once. The chain from a clean clone is the base flow (run 15),
``make signoff-base`` and ``make signoff-eco`` (this run); it ran in three
parts, with the build folder kept between them.

The release stays on run 11's base and run 13's ECO database. Run 13's
database came from the stage of commit ``168a4f4``, which routed in the
stage's own session; the stage of this run would route the same patch in
processes of their own, and on run 11's base that was not run.

Not run, and weaknesses
=======================

- The disturbance is 400, the limit itself. Run 15's base needs more
  repair of the patch than run 11's (TNS -2533.4 against -856.9 ps on the
  patch), and a base that needed a few more buffers or resized cells would
  exceed the limit; the stage does not bound its own repair by the limit.
- The stage's first patch route spent 47 minutes before it met DRT-1231.
  The stage only recovers from the fault; it does not avoid it, and each
  such attempt costs a whole route.
- The base's repair stage (``repair_routed.tcl``) still retries a route in
  its own session, as this stage did up to run 15; it met no DRT-1231 in
  runs 9, 14 and 15.
- Hold at FF is +1.0 ps on one ECO path.
