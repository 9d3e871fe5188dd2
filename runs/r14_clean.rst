=====================================================
Run 14: the base signed off from a clean clone
=====================================================

Run 14 is ``make signoff-base`` on a fresh clone of the repository with an
empty build folder. The flow ran from synthesis on commit ``d16abce``
(``make -C flow repair2-final``, 8 threads, 12:43 to 16:21, 3 h 38 min). The
clone was then brought to commit ``f51cb3a``, whose flow inputs have the same
content, so ``make signoff-base`` skipped every flow stage and ran the
sign-off and the project's checks (16:24 to 17:26, 1 h 02 min, peak 10 GB).
The whole run gave::

    SIGNOFF PASS spiht_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed except ``check-clock``, which fails on run 9's
database too.

The database is not run 9's
===========================

Stages up to the resized placement (``3_4_place_resized.odb``) have the
SHA-256 of run 11's, and therefore run 9's. The detailed placement does not.
``optimize_mirroring`` flipped 4,629 cells where runs 9 and 11 flipped 4,628::

    run 11  [INFO DPL-0020] Mirrored 4628 instances
    run 14  [INFO DPL-0020] Mirrored 4629 instances

The DEF of both placements differs in one cell, which stands in FN instead
of N (``u_stream_concat.gen_record[0].total[8]$_DFF_P_``). The step was run
twice more on run 14's ``3_4_place_resized.odb``, once from this clone and
once from the working checkout, and both gave run 11's placement again
(``2ced0837...``). So the mirroring step does not repeat every time on the
same input, and every stage after it differs. The final database is
``64f3c5d7...`` against run 9's ``d2b7ea52...``. A rebuild is therefore
expected to sign off, not to be bit-identical, and the release views stay
those of run 11's database.

The flow's own figures
======================

==================  ========  ========  =========  =========  ===========
Stage               WNS (ps)  TNS (ps)  Hold SS    Hold FF    Run 9
==================  ========  ========  =========  =========  ===========
clock tree          +4.8      0         +14.3      +9.9       +4.9
global route        +11.9     0         +16.7      -1.8       -1.3
final               +41.6     0         -14.6      -6.4       +33.1
repair pass 1       +41.3     0         +3.9       -16.9      +33.7
repair pass 2       +41.3     0         +23.2      +5.4       +33.7
==================  ========  ========  =========  =========  ===========

The detailed route ended with 0 violations after 5 passes, and each repair
pass routed clean (0 violations). The last column is run 9's WNS.

Stage times
===========

=============  ==============  ==============
Stage          Run 14 (s)      Run 11 (s)
=============  ==============  ==============
synth          172             224
floorplan      92              119
place          723             895
cts            569             570
grt            1,077           926
route          3,712           4,537
final          466             580
repair         2,382           2,665
repair2        2,680           2,487
=============  ==============  ==============

Sign-off against the README
===========================

==============================  ==============  ==============
Figure                          Run 9 and 11    Run 14
==============================  ==============  ==============
Setup, SS ``func``              +5.4 ps         +13.6 ps
Setup, TT and FF ``func``       +137.0, +198.6  +144.3, +205.7
Setup, SS ``shift``             +383.8 ps       +381.5 ps
Hold, SS, TT, FF ``func``       +11.7, +9.1,    +23.2, +13.1,
                                +5.0 ps         +5.4 ps
Clock pin slew, TT              48.4 ps         44.3 ps
Port skew, SS ``clk``           42.5 ps         41.3 ps
IR drop, VDD and VSS            0.95%, 1.01%    0.96%, 1.02%
Cell area                       8,525.6 um2     8,534.9 um2
Wire length                     465,121 um      465,360 um
Power, TT ``workload``          195.48 mW       195.48 mW
Routing, DRC, LVS               pass            pass
==============================  ==============  ==============

The worst setup path is again ``out_ready`` to the output stage's clock gate
enable (``u_stream_concat.u_output_gate.gate/ENA``), and the worst hold path
at FF ends at ``u_stream_concat.skid_data[63]``. The ``record`` check
compared every figure with ``runs/signoff.csv`` and passed, since each lies
within its tolerance. The signed-off figures in the README stay run 9's,
because the release database is run 11's.

Own checks
==========

``check-scan``, ``check-mix``, ``check-util``, ``check-xprop``,
``check-trace``, ``check-latency``, ``check-mask`` and ``check-packer``
passed. ``check-clock`` failed::

    FAIL: corner slow: clk and aclk port-register means -23.8 ps apart, limit 20 ps
      corner slow: clk register skew 208.8 ps over its budget of 120 ps
      corner fast: clk register skew 136.4 ps over its budget of 90 ps

The memory clock pins now lie within 54.3 ps (SS) and 46.2 ps (FF) of the
register mean, inside the 75 ps budget that run 9 missed at 90.4 ps.

The picture is ``r14_route.png`` (``flow/scripts/layout_image.py`` on the
repair's final DEF).

Not run
=======

The ECO revision's stage (``make -C flow eco-final``) was started on this
database at 16:27, beside the sign-off, and was stopped unfinished at
18:03. By then it had written the same patch as run 13 (322 cells added and
legalized), sized the new cells from -195.7 to -63.9 ps of setup on
placement estimates (run 13: -196.3 to -64.4 ps), and was in its second
patch route, after the router found no access point on
``u_stream_concat.tag2_header[0]$_SDFF_PN0_/SE`` and the stage stripped the
163 nets around it. The ECO revision's sign-off from a clean clone was not
run.

``signoff run --release`` was not run on run 14's database, because the
release stands on run 11's.
