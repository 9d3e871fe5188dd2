=======================================
Reserved M7 tracks on run 7's database
=======================================

The top level routes its sensor and DRAM buses on every third M7 track of the
block, and the block's signals stop at M6 (integration notes, Reserved M7
tracks). This record checks run 7's final database (flow scripts of commit
``c260be9``) for block wires on M7, and then times a copy of it with a wire on
every reserved track, through sign-off's own extraction. The scripts are
``flow/scripts/m7_wires.tcl``, ``m7_plant_wire.tcl``, ``m7_top_wires.tcl`` and
``m7_compare.py``, run by the targets of ``flow/layout_checks.mk``.

Wires on M7
===========

``make check-m7`` decodes the routed wire of every net and reads the special
wires and pins. No signal or clock wire, via or pin touches M7, and none of
the block's M7 shapes lies on a reserved track::

    Net type    Nets   M7 wires    M7 vias  M7 pins
    SIGNAL     54005          0          0        0
    CLOCK       1738          0          0        0
    POWER          1        108       3521      108
    GROUND         1        108       3500      108
    Reserved M7 tracks: 1519, block shapes on them: 0
    PASS  no signal or clock shape touches M7

The routed segments of signal and clock nets are on M2 to M6 only (2,334 on
M6, none above). ``make check-m7-selftest`` appends a V6 cut and an M7
segment to net ``_00000_`` in a copy of the database, and the check stops on
it::

    SIGNAL     54005          1          1        0
    On M7: _00000_
    [ERROR FLW-0940] 2 signal and clock shapes touch M7, 0 shapes on reserved tracks.

Timing with the top's wires
===========================

``m7_top_wires.tcl`` draws a minimum-width (32 nm) M7 wire across the whole
die height (195.21 um) on each of the 1,519 reserved tracks, one net per
wire. Drawn as floating nets, the wires were extracted, but each got an empty
``*CONN`` section in the SPEF, and the timer stopped on it::

    [ERROR STA-1670] .../so_with/parasitics/SS.spef line 3374845, syntax error

Each wire therefore has an input pin on M7 at its south end, so its metal
stays in the extraction as a net with a terminal. ``make m7-study`` runs
``signoff run --only slack`` on a plain copy of the database and on the copy
with the wires, one after the other on 4 cores. The slack check runs its own
layout export and extraction, so no other group is needed, and each run takes
about 3.5 minutes.

The block's net capacitance rose from 75.27 to 75.72 pF (+0.6%). The largest
rise on one net was 1.32 fF (``net6078``, 8.51 to 9.83 fF). Only 57 block
nets have a coupling capacitance to a top wire above the extractor's 0.1 fF
threshold (19.3 fF in all), because M7 crosses the M6 wires at right angles.
The smaller couplings are grounded into the nets. Each top wire carries 19 to
39 fF.

The figures are in ps. TNS is the sum over the failing endpoints, whose
number is in parentheses.

=====  ======  ===============  ===============  ===============  ==================
Mode   Corner  Setup WNS        Setup TNS        Hold WNS         Hold TNS
               without / with   without / with   without / with   without / with
=====  ======  ===============  ===============  ===============  ==================
func   SS      -21.0 / -24.9    -21.0 / -24.9    -11.5 / -8.3     -11.5 / -8.3 (1)
func   FF      +240.5 / +238.9  0 / 0            -13.2 / -12.9    -649.8 (146) /
                                                                  -599.3 (136)
shift  SS      +437.6 / +437.6  0 / 0            -28.7 / -26.3    -56.3 / -43.1 (5)
shift  FF      +470.8 / +470.8  0 / 0            -19.1 / -19.3    -728.7 (154) /
                                                                  -680.2 (144)
=====  ======  ===============  ===============  ===============  ==================

At TT, setup in ``func`` went from +173.6 to +169.5 ps, and hold from -9.3 to
-6.4 ps in ``func`` and from -21.4 to -23.4 ps in ``shift``. The plain copy
gave exactly run 7's sign-off figures.

The worst setup path stays the same, ``u_stream_concat.lanes_remaining[1]``
to ``next_lane[1]``. Its launch clock arrives 3.7 ps later, mostly in the
root buffers ``wire6087`` and ``wire6086``, the data path takes 3.8 ps
longer, and the capture clock gains 3.2 ps::

    -      2   11.8915    0.0164    0.0337    0.0836 ^ wire6086/Y (BUFx12f_ASAP7_75t_SL)
    +      2   12.2462    0.0170    0.0359    0.0861 ^ wire6086/Y (BUFx12f_ASAP7_75t_SL)
    -      2   16.1831    0.2218    0.1424    1.2502 ^ _60954_/Y (NAND2x1_ASAP7_75t_L)
    +      2   16.3849    0.2242    0.1435    1.2573 ^ _60954_/Y (NAND2x1_ASAP7_75t_L)
    -                                        -0.0210   slack (VIOLATED)
    +                                        -0.0249   slack (VIOLATED)

Over all endpoints at SS in ``func``, setup slack moved by -0.4 ps on average,
and the largest loss was 5.8 ps (``u_stream_concat.free_segment[3]``, 151.3
to 145.5 ps). No endpoint failed that had passed before, in any mode or
corner. The worst hold paths are also unchanged. In ``func`` at SS the launch
clock of ``segments_received[3]`` to ``received_sample[3]`` comes 3.4 ps
later, which helps hold. In ``shift`` at TT the capture clock of ``scan_in[2]``
to ``half_bits[3]`` gains 3.2 ps against 1.1 ps on the data, which costs
2.0 ps. The largest hold loss at any endpoint was 3.1 ps.

The top's buses cost the block about 4 ps of setup on its worst path and at
most 6 ps at any endpoint at SS, so the setup margin that the repair leaves
at SS must cover that.

Not checked
===========

The timer grounds every coupling capacitance, so the delay change and the
glitches from buses switching against block wires were not analysed. The
supply straps are not extracted as nets, so their coupling to the top wires
shows only on the top wires. The top's own vias and its M8 and M9 shapes over
the block were not drawn. Only run 7's base database was studied, not a
repaired one.
