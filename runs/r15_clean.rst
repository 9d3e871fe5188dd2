===========================================================
Run 15: the base and the ECO stage rebuilt on a new machine
===========================================================

Run 15 rebuilt the block on a machine whose build folders were all empty:
a fresh clone of commit ``518d8bd`` with an empty build folder, then
``make -C flow repair2-final`` (8 threads, 19:27 to 23:36, 4 h 09 min, peak
30.8 GB in the detailed route) and then ``make signoff-eco``, which builds the ECO
RTL, runs the ECO stage on the repair's final database and then the ECO
revision's sign-off. The ECO stage did not finish, and the ECO revision's
sign-off did not run. The continuous-integration run (``.ci/run`` on another
clone of the same commit) ran beside the flow from 19:27 to 20:08 and passed
in 40 min 32 s.

The base flow
=============

The flow's own figures (``stage_timing.txt`` of each stage) equal run 14's
to the tenth of a picosecond:

==================  ========  ========  =========  =========
Stage               WNS (ps)  TNS (ps)  Hold SS    Hold FF
==================  ========  ========  =========  =========
clock tree          +4.8      0         +14.3      +9.9
global route        +11.9     0         +16.7      -1.8
final               +41.6     0         -14.6      -6.4
repair pass 1       +41.3     0         +3.9       -16.9
repair pass 2       +41.3     0         +23.2      +5.4
==================  ========  ========  =========  =========

The detailed placement mirrored 4,629 cells, as in run 14 (run 9 and 11:
4,628). The detailed route ended with 0 violations (4,739 s), and each
repair pass routed clean (23 and 17 violations before its last iteration,
0 after). The repair's clock trim read clk minus aclk at -26.8 ps (SS)
before and -3.8 ps after moving 8 chain buffers to SLVT; the second pass
moved none. Routed wire length after the second pass: 465,355 um.

The final database's SHA-256 is ``0fe6860a...``, which is neither run 9's
(``d2b7ea52...``) nor run 14's (``64f3c5d7...``), although every stage figure
above is run 14's. A rebuild on another machine thus gives a database of
its own even where the timing is the same; the release stays on run 11's
database (the same as run 9's).

Stage end times, from the log files' times: synthesis 19:30, floorplan
19:32, placement 19:44, clock tree 19:55, global route 20:12, detailed route
21:32, final 21:43, repair pass 1 22:46, repair pass 2 23:36.

The picture made by ``flow/scripts/layout_image.py`` with ``style=routed``
from the second repair pass's final DEF is byte for byte run 14's
(``r14_route.png``, MD5 ``5b1d89d4...`` for both), so it is not committed
again.

The ECO stage
=============

``make -C flow eco`` (8 threads) started at 23:47 on this database. The
patch phase repeated run 13's and run 14's: 322 cells added and legalized,
2 resized for slew, and the new cells sized from -195.7 to -63.9 ps of
setup on placement estimates. As in run 14, and unlike run 13 on run 11's
database, the first patch route stopped on a pin that it could not reach::

    [ERROR DRT-1231] Pin u_stream_concat.tag2_header\[0\]$_SDFF_PN0_/SE does not have access point
    ECO: no access point on u_stream_concat.tag2_header\[0\]$_SDFF_PN0_/SE, 163 nets around it stripped, route attempt 2

The second attempt read the guides of every net of the die (over 500,000),
and its first iteration worked over the whole die (23 min 34 s) and ended with 21,991 violations, most of them
on M2 and M3 (6,426 end-of-line keep-out, 3,943 recheck and 2,140 shorts on
M2), and 474,291 um of wire against the base's 465,355 um::

    [INFO DRT-0199]   Number of violations = 21991.
    Total wire length = 474291 um.

so the router is rebuilding routes of the base far from the patch. The
second iteration had brought the count to 6,544 at 90% when the run was
stopped at 01:26 to write this record; no ECO
database was written.

What this shows: the ECO stage is not robust to a rebuilt base. Run 13's
base (run 11's database) gave the first patch route access to every pin;
the rebuilt bases of runs 14 and 15, which differ from it from the
detailed placement on, do not give access to the scan enable of
``tag2_header[0]``, and the stage's fallback then reroutes far more than
the patch. Two fixes follow, and neither is made yet: keep the patch's
cells off the sites beside that pin (or legalize the patch with a pin
access check), and make the fallback strip and reroute only the nets around
the failing pin without releasing the rest of the die to the router.
Either changes the stage, so the ECO revision would then need its stage and
sign-off run again on the release base as well.

Not run
=======

The ECO revision's sign-off (``signoff run signoff/spiht_enc_eco.toml``
and the ECO's own checks) did not run, because the stage did not finish.
``make signoff-base`` was not run on this database: run 14 signed off a
clean-clone rebuild of the same flow, and the hour went to the ECO stage.
``make check-clock`` was not run, so run 15 has no clock tree figures.

The clean-clone chain of the ECO revision is the base flow (3 h 38 min in
run 14, 4 h 09 min here with the CI run beside it), the ECO stage (1 h 52 min
in run 13, over 1 h 39 min here and unfinished) and the sign-off (about
1 h), over six hours end to end, so it needs the build folder kept between
its parts. Why the pin lost its access on the rebuilt bases was not traced.
