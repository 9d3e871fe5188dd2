===========================================
Run 7: corrected reorder, ECO and sign-off
===========================================

Run 7 repeated run 6 from the clock tree with the corrected scan reorder
(commit ``60a6b75``), then ran the ECO stage on the routed database and the
whole ``signoff run signoff/spiht_enc.toml`` on the ECO variant. The clock
tree, routing and ECO scripts are those of commit ``c260be9``, on 8 threads.
Placement is run 6's.

Clock tree to final
===================

The tree and its repair gave the same figures as in run 6. Global route had
no overflow again, and detailed route ended with no violation.

===============  ========  ========  =========  =========
Stage            WNS (ps)  TNS (ps)  Hold SS    Hold FF
===============  ========  ========  =========  =========
Tree, repaired   +1.9      0         +14.0      +7.1
Global route     +1.6      0         +13.6      +9.4
Final            -21.0     -21.0     -11.5      -13.2
===============  ========  ========  =========  =========

Before the ECO, the worst setup path ran from
``u_stream_concat.lanes_remaining[1]`` to ``next_lane[1]``, a chain of six
AND gates launched 94 ps later than its capture flop's clock::

    460.7  460.7   clock network delay (propagated)
    ...
     1   18.7  240.0  118.3  986.4 ^ _39198_/Y (AND3x1_ASAP7_75t_L)
    ...
    367.1 1367.1   clock network delay (propagated)
    -21.0   slack (VIOLATED)

ECO
===

The ECO stage read the final database with its extracted parasitics at both
corners::

    Clock pin u_core_reset_sync.first_stage$_DFF_P_/CLK is 138.2 um from its driver, buffered
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO RSZ-0032] Inserted 242 hold buffers.
    [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
    ECO: 23085 cells added, moved or beside those, 24617 nets to route again

A first attempt buffered every register clock pin over 40 um from its driver,
which matched 126 pins of ordinary leaf clusters; it was stopped, and the
distance is now 100 um. A second attempt stopped in the router with
``DRT-1231`` (no access point) on the scan enable pin of an unmoved flop
beside new hold buffers. The ECO now strips the wires of every net on a cell
beside a changed cell, which is why it rerouted 24,617 nets, and the router
stopped once more with ``DRT-1231`` in its second iteration, 50 minutes in,
on the SI pin of another unmoved flop::

    [INFO DRT-0199]   Number of violations = 16389.
    [INFO DRT-0199]   Number of violations = 1170.
    [ERROR DRT-1231] Pin gen_lane\[2\].u_plane_lane.sample_above\[3\]$_DFF_P_/SI does not have access point

So the ECO variant has no routed database yet, and the whole sign-off run
below judges the base flow's final database.

Sign-off
========

``signoff run signoff/spiht_enc.toml --record`` took 16 minutes::

    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.02098 ns, lanes_remaining[1] to next_lane[1]; 1 of 24681 endpoints
            fail hold/func/SS: -0.011526 ns, segments_received[3] to received_sample[3]; 1 of 24671 endpoints
            fail hold/func/FF: -0.013224 ns; 146 of 24671 endpoints miss
            fail hold/shift/SS: -0.028692 ns, scan_in[2] to gen_lane[0].u_plane_lane.half_bits[3]/SI
            fail hold/shift/FF: -0.019114 ns; 154 of 24516 endpoints miss
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 40 pins over; worst _57422_/A2 0.3466 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 102.67 ps (at most 60), u_core_reset_sync.first_stage$_DFF_P_/CLK
    FAIL  rtl          5 of 6 items passed
            fail registers: 12 of 11353 registers' next states differ from the RTL
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.4737 % (at most 3), 24.3 mV at gen_lane[2].u_plane_lane.buffer.memory
            fail drop/VSS: 4.056 % (at most 3), 28.4 mV at gen_lane[5].u_plane_lane.buffer.memory
    SIGNOFF FAIL spiht_enc (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical

Lock, placement, size, structure, bench, design, grid, crossings, coverage,
macros, parasitics, corners, equiv, gatesim (all 24 runs on both netlists),
lvs, power, mutants, exceptions, sdc, constrained, routing, drc and goals
passed. Power on the workload is 196.0 mW, 174.5 mW of it in the SRAMs.
Setup passes at every other corner and in ``shift``, and port skew at the
registers passed (60.9 ps spread).

The stuck bit of run 6 is gone: equiv and gatesim pass. The 12 registers of
the rtl check are the eight truncation-field registers and the four header
bits that read them. The RTL loads those registers with 0 at every record,
and the RTL reading folds them to a constant, while synthesis keeps them as
flops for the ECO.

The IR maps give each 2 um tile's worst drop as a share of the 3% limit, in
the congestion map's colours (purple over the limit):

.. image:: r07_ir_vdd.png

.. image:: r07_ir_vss.png

Only the SRAMs' supply pins exceed the limit, at the plane buffers of the E2,
E3 and E1 columns and the centre column. The standard cells stay under 40% of
the limit. Each SRAM draws its 5 or 8 mW through the macro grid from its M4
rails, so the next grid needs more M5 straps and M4 to M5 cuts over the
SRAMs, or more feed points from M7 there. The maps are drawn by
``flow/scripts/drop_map.py`` and ``heatmap_image.py`` from sign-off's pin
voltages.

Layout
======

.. image:: r07_route.png

The routed layout of the base flow's final database, signal layers M2 to M6
in colour and M7 supply straps in red.

Own checks
==========

On the same database:

==================  ==============================================  ======
Check               Result                                          Limit
==================  ==============================================  ======
``check-scan``      every one of 8 chains shifts (routed netlist)   pass
``check-mix``       SLVT 6.5% of 54,826 cells                       32%
``check-clock``     clk minus aclk mean at port registers: -42.3    20 ps
                    ps at SS, -16.6 ps at FF (fail)
``check-util``      48.08%, core 3:2 within 0.05%                   3:2
==================  ==============================================  ======

``check-scan`` first failed on the routed netlist because Verilator stops on
the clock tree's dummy loads, which have no output pin in the netlist; the
check now passes ``-Wno-PINMISSING``. ``check-xprop``, ``check-trace``,
``check-latency``, ``check-mask`` and ``check-packer`` ran in CI at commit
``c260be9`` and passed; the RTL has not changed since.

Not run
=======

The ECO variant's detailed route (stopped with ``DRT-1231``), its final
database and any sign-off of it; ``make signoff`` as one command (its steps
ran one by one here).
