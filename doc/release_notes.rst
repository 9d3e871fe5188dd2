==========================
spiht_enc release notes
==========================

Release 1.1
===========

Release 1.1 holds two revisions of the block, both signed off by ``signoff``
1.6d at 1.0 GHz at SS (0.63 V, 100 C), in the functional and the scan shift
mode, under the constraints of commit ``7aebae9``, which give the SRAMs'
setup and hold checks the same 10% as their delays:

=================  =========================================  =====================  ==============================
Revision           Database                                   Flow and stage         Release sign-off
=================  =========================================  =====================  ==============================
``spiht_enc``      run 18, ``repair3/6_final.odb``            commit ``ea9ca0e``     run 18: SIGNOFF PASS, 29 passed
``spiht_enc_eco``  run 19, ``eco/6_final.odb``                commit ``0b0547c``     run 19: SIGNOFF PASS, 30 passed
=================  =========================================  =====================  ==============================

Run 18 (``r18_margin.rst``) rebuilt the base from an empty build folder on
a fresh clone, with release 1.0's flow (commit ``912321c`` restores it
after the clock tree study), the repeatable mirroring pass of commit
``8d163e0``, two steps that commits ``2849d90`` and ``124cf24`` add to the
repair stage, and a third repair pass (commit ``ea9ca0e``). Run 19
(``r19_eco.rst``) made the ECO revision on run 18's database with the ECO
stage of commit ``0b0547c``: 387 cells added, resized or moved against the
specification's limit of 400. Each revision's ``--record`` run and its
``--release`` run gave SIGNOFF PASS.

Targets of release 1.1
----------------------

=====================================  ======================  ============================  ==============================
Target                                 Limit                   ``spiht_enc`` (run 18)        ``spiht_enc_eco`` (run 19)
=====================================  ======================  ============================  ==============================
Setup, worst, both modes and corners   >= 0                    +15.2 ps, SS ``func``,        +14.1 ps, SS ``func``
                                                               estimate
Hold, worst                            >= 0                    +5.4 ps, FF, estimate         +3.5 ps, FF
Static IR drop, VDD and VSS            at most 3%              1.03%, 1.09%, estimate        1.03%, 1.09%, estimate
Power on the workload, TT              reported                195.8 mW, estimate            195.8 mW, estimate
Routing, DRC, LVS                      clean                   pass                          pass
Gate-level bench, equivalence, RTL     pass                    pass                          pass
Throughput                             8.0 coef. per cycle     8.000                         8.000
Latency, coefficient to packer         at most 8 cycles        7                             7
Mutants (all, control)                 26 of 30, 14 of 20      29 of 30, 20 of 20            29 of 30, 19 of 20
ECO disturbance                        at most 400 cells       \-                            387
SLVT share                             at most 32%             6.2%                          6.3%
=====================================  ======================  ============================  ==============================

The base's worst setup path ends at an SRAM's ``addr_in`` and its worst
hold path at an SRAM's ``wd_in``, so both rest on the SRAMs' typical views
and are estimates. The ECO revision's worst setup path (a lane's
``seg_done`` through the patch to another lane's ``seg_bits[13]``) and its
worst hold path (a record's ``start[92]`` to ``next_start[4]``) touch no
SRAM. Power and IR drop take the SRAMs' power from their typical views.

Open items of release 1.1
-------------------------

These rows stand in ``signoff/pending``. None of them is a sign-off check.

- ``clock_balance``: the mean clock arrival at the ``clk`` port registers
  is 22.9 ps earlier than at the ``aclk`` ones at SS (20.3 ps in the ECO
  revision), against 20 ps in the integration notes.
- ``clock_tree_budget``: ``clk`` register skew is 309.5 ps at SS and 180.4
  ps at FF (322.7 and 186.7 ps in the ECO revision) against budgets of 120
  and 90 ps, and mean insertion 457.9 ps at SS (460.3 ps) against 450 ps.
  The SRAM clock pins lie within 65.2 ps (63.0 ps) of the register mean,
  against 75 ps (an estimate).
- ``eco_mutant_return_valid``: in the ECO revision one control mutant
  survives. ``make check-return-valid`` proves that it changes no output of
  the sequencer while the stall is held low, with ``scan_en`` free, from
  registers at 0 and from any start state once a reset is asserted, with the
  coefficient outputs compared while they are valid. Without a reset nothing
  is proven, and scan shift and capture are not modelled.

Release 1.0
===========

Release 1.0 holds two revisions of the block, both signed off by ``signoff``
1.6d at 1.0 GHz at SS (0.63 V, 100 C), in the functional and the scan shift
mode:

=================  =========================================  =====================  ==============================
Revision           Database                                   Flow and stage         Release sign-off
=================  =========================================  =====================  ==============================
``spiht_enc``      run 11, ``repair2/6_final.odb``            commit ``f0764be``     run 12: SIGNOFF PASS, 29 passed
``spiht_enc_eco``  run 13, ``eco/6_final.odb``                commit ``168a4f4``     run 13: SIGNOFF PASS, 30 passed
=================  =========================================  =====================  ==============================

The base database of run 11 has the SHA-256 of run 9's, so run 9's figures
hold for it. The ECO revision is the truncation change of the specification
(ECO revision), made on that routed base database with 393 cells added,
resized or moved against a limit of 400. The runs records ``r12_eco.rst``
and ``r13_eco.rst`` give the sign-off runs.

``make signoff-base`` from a clean clone with an empty build folder (run 14,
``r14_clean.rst``) gave SIGNOFF PASS as well, with setup +13.6 ps at SS and
hold +5.4 ps at FF, on a database that differs from run 9's in one mirrored
cell of the detailed placement and everything after it. Run 16 (``r16_eco.rst``)
signed off run 15's clean-clone base the same way (SIGNOFF PASS, 29 passed,
with run 14's figures) and ran the ECO stage of commit ``65b5a53`` on it,
which routes in processes of their own and recovered from one stop of the
router (DRT-1231 on a scan enable pin); ``make signoff-eco`` on the result
gave SIGNOFF PASS (30 passed), with setup +13.2 ps at SS, hold +1.0 ps at
FF and a disturbance of 400 cells, the limit itself. These clean-clone
databases are not the release's.

Release 1.0's hand-off views are those of commit ``a1853a2``.

Targets of release 1.0
----------------------

=====================================  ======================  ============================  ==============================
Target                                 Limit                   ``spiht_enc`` (run 9/11)      ``spiht_enc_eco`` (run 13)
=====================================  ======================  ============================  ==============================
Setup, worst, both modes and corners   >= 0                    +5.4 ps, SS ``func``          +1.9 ps, SS ``func``
Hold, worst                            >= 0                    +5.0 ps, FF, estimate         +5.1 ps, FF, estimate
Static IR drop, VDD and VSS            at most 3%              0.95%, 1.01%, estimate        0.95%, 1.01%, estimate
Routing, DRC, LVS                      clean                   pass                          pass
Gate-level bench, equivalence, RTL     pass                    pass                          pass
Throughput                             8.0 coef. per cycle     8.000                         8.000
Latency, coefficient to packer         at most 8 cycles        7                             7, see below
Mutants (all, control)                 26 of 30, 14 of 20      29 of 30, 20 of 20            29 of 30, 19 of 20
ECO disturbance                        at most 400 cells       \-                            393
SLVT share                             at most 32%             6.6%                          6.7%
=====================================  ======================  ============================  ==============================

The base's hold figure is the SRAM hold check of a lane buffer's ``wd_in``
at FF (``r09_closure.rst``), and the ECO revision's record does not name its
worst hold endpoint. Both revisions were timed with the SRAM checks at the
typical views' 50 ps, without the margin, and the IR drop takes the SRAMs'
power from their typical views, so these figures are estimates.

The ECO revision's latency comes from ``make check-latency-eco`` (commit
``7b51559``): ``checks/latency.py --revision eco`` on the patched RTL in
``build/eco/rtl`` measures 7 cycles at every lane and slot on ``workload``
and ``full``, and requires that the stall never rises and that the ``full``
case fills a lane buffer (5,875 cycles), so that truncation is exercised.

Open items of release 1.0
-------------------------

These rows stand in ``signoff/pending``. None of them is a sign-off check.

- ``clock_balance``: the mean clock arrival at the ``clk`` port registers
  is 22.1 ps earlier than at the ``aclk`` ones at SS (22.0 ps in the ECO
  revision), against 20 ps in the integration notes.
- ``clock_tree_budget``: ``clk`` register skew is 230.0 ps at SS and 141.6 ps
  at FF (246.5 and 141.6 ps in the ECO revision) against budgets of 120 and
  90 ps, and the SRAM clock pins lie up to 90.4 ps from the register mean
  against 75 ps.
- ``eco_mutant_return_valid``: in the ECO revision one control mutant
  survives. ``make check-return-valid`` proves that it changes no output of
  the sequencer while the stall is held low, with ``scan_en`` free, from
  registers at 0 and from any start state once a reset is asserted, with the
  coefficient outputs compared while they are valid. Without a reset nothing
  is proven, and scan shift and capture are not modelled.

Three attempts on each clock row are recorded in ``r10_clock_tree.rst``.

Hand-off views
==============

``make handoff`` writes the views of each revision (``handoff/README.md``),
and ``handoff/spiht_enc/manifest.txt`` and
``handoff/spiht_enc_eco/manifest.txt`` give the run, commit and SHA-256 of
each. ``make check-liberty`` passed on both. The integration notes tell you
how to place and time the block.
