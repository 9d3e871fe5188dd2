===========================================================
Run 11: run 9 rebuilt, and the first ECO stage run on it
===========================================================

Run 11 rebuilt the base from an empty build folder and then ran the ECO stage
(``make -C flow eco``) on its final database. The stage routed the patch
clean and stopped in its first repair round. No ECO database was written, so
``spiht_enc_eco`` has no sign-off, hand-off views or picture from this run.

The base, rebuilt
=================

``make -C flow repair2-final`` ran from synthesis on the flow scripts of
commit ``f0764be``, which are run 9's (the base flow is unchanged since
``7ce46e5``; later commits add only the ECO and clock study files). Every
stage gave run 9's figures, and the final database has run 9's SHA-256
(``d2b7ea52...``), so the committed hand-off views of run 9 stand for it.

==================  ========  ========  =========  =========
Stage               WNS (ps)  TNS (ps)  Hold SS    Hold FF
==================  ========  ========  =========  =========
global route        -1.3      -1.3      +11.4      +5.8
final               +33.1     0         -1.4       -9.6
repair pass 1       +33.7     0         -9.3       -9.8
repair pass 2       +33.7     0         +11.7      +5.0
==================  ========  ========  =========  =========

These are the flow's own ``Timing:`` lines (``build/base_run.log``). The
whole ``make signoff-base`` on the rebuilt database then gave::

    SIGNOFF PASS spiht_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.4 ps and hold +5.0 ps (FF) in ``func``, the figures of
``signoff.csv``, which the check ``record`` compares.

The patch
=========

``make -C flow eco-patch`` compared the base database with the resynthesized
ECO netlist and wrote a patch of 322 cells, 0 removed and 428 pins
reconnected. Both netlists agree at every end point on fresh random values
after the patch.

=====================  =====  ================================================
Step                   Cells  What
=====================  =====  ================================================
new registers          46     the 4 live truncation-plane flops and the 8 of
                              the two records' truncation fields, and their
                              next-state logic
replacements           206    base gates reading a new signal in place of an
                              old one, mostly the lanes' write enables and
                              counters
gating                 69     end points still apart, gated by one or two ECO
                              signals
ties                   1      the stall flop's output held at its constant
=====================  =====  ================================================

By master, threshold voltages together: 94 ``OR2x2``, 72 ``INVx1``,
60 ``AND2x2``, 16 ``NOR2x1``, 14 ``NAND2x1``, 12 ``SDFHx1``, 11 ``AND3x1``
and 43 others (``build/eco_phys/patch/patch.json``).

The stage run
=============

The stage (``flow/scripts/eco_stage.tcl`` of commit ``3bf0f8e``, 8 threads)
gave, from ``build/flow/logs/asap7/spiht_enc/eco/8_eco.log``:

- Patch legalized with the base locked, and sized on placement estimates:
  two new cells resized for slew (``NOR2x1`` to ``x2``, ``INVx1`` to
  ``x2``), and the new cells alone sized for setup (55 resized, 39 of them
  to SLVT), which took the worst setup slack from -196.3 to -64.4 ps.
- 582 nets routed, 0 router violations.
- On the extracted patch::

      Timing: eco_patch  WNS  -119.1  TNS   -1069.9  hold SS  -35.1  hold FF  -66.8

- Repair round 1: no new cell over the slew limit; the setup sizing of the
  new cells gave -45.7 ps; then ``repair_design`` stopped::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire6235/Y'
      and net 'net6226' at grid (231705, 149625): found route to 1 pins, expected 66

Diagnosis: in the stage's earlier runs ``repair_design`` came first in a
round and read the parasitics just loaded from the SPEF. Run 11's stage put
the new setup sizing (a ``repair_timing`` with the base held) in front of it,
after which ``repair_design`` built the net from the incremental global route,
which holds no tree for the base's routed nets. Commit ``07beef1`` moves the
setup sizing after the hold repair, just before the setup repair, so that
``repair_design`` runs as in the earlier runs. That order has not run yet.

Where the patch loses time
==========================

The stage's log gives the routed figures only. The paths below come from the
trial described next, on placement estimates, after the same sizing. The
worst paths start at the live truncation-plane flops (``eco_flop_30`` at
x 211.5, y 98.8 um, fanout 11) or at a lane's ``seg_done`` through the base's
buffer tree of 39 loads, and run through 4 or 5 new gates that decode the
plane into every lane's write enable and counter inputs, into the lanes'
``bit_total`` and ``seg_bits`` registers. The hold misses are the record's
truncation fields: new flops on the early ``done_clk`` leaves feed
``u_stream_concat.queue_in_data`` on a leaf 115 ps later at FF.

A trial of the same patch on the base's final database before the repair
passes (placement estimates, no routing, stage of ``3bf0f8e``) ran the whole
repair after the sizing: 331 cells added (322 of the patch, 8 hold buffers at
2 end points, 1 setup buffer) and 1 base cell resized, with setup +15.8 ps
and hold +3.7 ps on those estimates. The routed patch is 55 ps slower than
the estimate at its worst path (-119.1 against -64.4 ps after the same
sizing), so the routed repair will need more than the trial did.

Not run
=======

The stage with the fixed order, ``eco-final``, ``signoff run
signoff/spiht_enc_eco.toml``, the ECO's own checks, its hand-off views and the
picture of the new cells (``runs/picture.py`` with ``highlight`` set to the
added cells of ``8_eco_cells_list.txt``).
