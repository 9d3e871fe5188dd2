=====================================
Run 9: closure run from synthesis
=====================================

Run 9 rebuilt the block from synthesis with every fix that run 7's reports
justified, on 8 threads. The stages up to the first repair pass ran on the
flow scripts of commit ``c17ba2a``; the repair passes ran on the repair script
and settings of the commit that adds this record, which buffer slow clock
pins and fall back to a full reroute. It is the first run through the repair
stage on the routed database.

Causes and fixes
================

``rtl`` (12 registers)
  Run 7's ``points.txt`` named the eight truncation-field registers and the
  four header bits that read them. The RTL loads those registers with 0, so
  its reading folds them, while synthesis kept them through a ``keep`` map.
  Synthesis now folds them too, and the ECO adds them back. The rtl check
  passed on run 9's placed netlist (6 of 6 items), before routing.

IR drop at the plane buffers
  On run 7's database, the drop sat at the plane-buffer SRAMs' supply pins
  and the standard cells stayed under 1.2%. The SRAM current reached M7
  through the macro grid's M6 straps at 5.4 um and then ran along M7 straps
  of 12.5 ohm/um, one pair every 42 tracks, to the feed points. Sign-off's ir
  check on run 7's routing with each candidate grid put in its place gave:

  ==========================================  ========  ========
  Grid                                        VDD       VSS
  ==========================================  ========  ========
  Run 7 (M7 pair every 42 tracks, M6 5.4 um)  3.47%     4.06%
  M7 pair every 6 tracks                      1.42%     not read
  M7 every 6, macro M5 1.35 and M6 2.7 um     1.08%     not read
  M7 every 12 tracks, macro M6 2.7 um         0.96%     0.80%
  ==========================================  ========  ========

  Quicker runs of the same solver on the floorplan's macros alone had shown
  the VSS drop mostly in the macro grid's M6 spread, so the last row keeps
  the macro M5 straps and doubles only the M6 straps over the SRAMs. It
  halves the feed points of the 6-track grid, which keeps the ir check's
  time near half an hour. No signal or clock routes on M7, so the denser
  straps cost no routing. The feed model is unchanged; the feed points follow
  the straps (3,393 a rail).

Clock tree
  The synchronizer's first stage (102.7 ps clock pin slew at TT) sat at its
  reset pin, 138 um from its leaf. It is now moved beside the second stage
  before the tree, and both land on one leaf. Sinks are clustered by 15
  within 30 um. In trial trees on run 7's placement, with placement
  estimates, that cut the register spread at SS from 102 to 74 ps (earliest
  to latest) and from 70 to 47 ps between the 5th and 95th percentiles, and
  the clock buffers from 2,511 to 2,075. The SRAM clock buffers are driven from
  the net that feeds the nearest leaf buffer, since run 7 clocked the SRAMs
  25 to 130 ps after the registers' mean.

clk and aclk balance
  The aclk delay chain is built on estimated wires and came out 33 to 42 ps
  late once routed. The repair stage measures both clocks' mean register
  arrival on the extracted wires and swaps chain buffers from LVT to SLVT,
  one at a time, while the worse of SS and FF improves. On run 7's database
  11 swaps took clk minus aclk from -33.1 and -7.9 ps to about 1 ps at both
  corners.

Hold at the scan ports and the shift links
  The repairs read only the functional constraints, where scan_en is held
  and the scan ports carry a bare maximum delay. ``constraints/flow.sdc``
  frees scan_en and gives the scan ports the tester's zero minimum delay at
  the core clock, and every repair from the tree on reads it.

Slew
  Every repair now works against limits 15% (slew) and 10% (load) inside
  the Liberty ones.

Repair on the routed database
  Run 7's repair stopped twice in the router with DRT-1231 on unmoved pins.
  The repair stage now locks every existing cell around the legalization,
  pads each new or resized cell by one site on each side, reroutes only the
  nets whose pins or cells changed, and on DRT-1231 strips the nets of every
  cell within 2 um of the named pin and routes again; after the last attempt
  it strips every signal wire and routes the whole block on the same
  placement. On run 7's database the stage added 252 hold buffers and 32
  repair cells, rerouted 280 nets, and met DRT-1231 on the scan-enable pin of
  an unmoved flop; its retry started and was then stopped to free memory for
  this run.

Stages
======

The figures are the flow's own: SS in ``func`` with the repair
constraints, on placement estimates at the tree, global-route parasitics at
global route and the flow's extraction from the final stage on.

======================  ========  ========  =========  =========  ==========================
Stage                   WNS (ps)  TNS (ps)  Hold SS    Hold FF    Cells changed
======================  ========  ========  =========  =========  ==========================
Tree, before repair     -69.6     -69.6     -123.2     -112.5
Tree, repaired          +4.9      0         +14.4      +9.9       1,292 hold buffers
Global route            -1.3      -1.3      +11.4      +5.8       913 hold buffers, 0 overflow
Final                   +33.1     0         -1.4       -9.6       router: 0 violations
Repair pass 1, final    +33.7     0         -9.3       -9.8       130 (see below)
Repair pass 2, final    +33.7     0         +11.7      +5.0       23 hold buffers
======================  ========  ========  =========  =========  ==========================

Shift mode after the tree read hold +29.0 ps at SS and +10.1 ps at FF, so the
separate shift-mode hold step found nothing left to repair.

The congestion map after global route (0 overflow, red over the SRAMs,
which hold no signal tracks below M5):

.. image:: r09_congestion.png

The first repair pass swapped 8 aclk chain buffers to SLVT (clk minus aclk
over all registers from -25.4 and -0.2 ps to -2.4 and +4.7 ps at SS and FF),
buffered 12 clock nets whose far pins slewed over 55 ps at SS (the lockup
latch, the sequencer's issue_coef leaf, the concatenator's queue, skid and
record leaves), and added 13 slew buffers, 104 hold buffers and 1 resize. Its
route met no DRT-1231 and ended with 0 violations. Its hold repair timed the
new nets without parasitics, and the new clock buffers delayed the record
registers, so hold read -9.3 ps at SS once extracted. A second pass of the
same stage on the first pass's final database added 23 hold buffers. The
flow now runs both passes (``make repair2-final``).

Sign-off before the repair
==========================

``signoff run`` on the final database before the repair (the base flow's
``6_final``) passed every check but three. Setup was met in both modes at
every corner (worst +4.3 ps, SS in ``func``, where the flow's extraction read
+33.1 ps). Hold missed by 9.6 ps on 57 endpoints at FF, clock pin slew
reached 108.1 ps at TT on 18 pins, and the ``record`` row was missing::

    fail hold/func/FF: -0.009562 ns ... 57 of 24663 endpoints miss
    fail slew/func/TT: 108.09 ps (at most 60), scan_lockup_0/CLK; 18 of 11345 pins over
    PASS  ir           2 of 2 items passed
    PASS  electrical   13 of 13 items passed

The static drop was 0.95% on VDD and 1.01% on VSS (run 7: 3.47% and
4.06%). The drop maps give each 2 um tile's worst drop as a share of the 3%
limit, in the congestion map's colours. No tile reaches half the limit.

.. image:: r09_ir_vdd.png

.. image:: r09_ir_vss.png

After the first repair pass, sign-off passed clocks, electrical, rtl and the
rest, and hold missed by 9.3 ps at SS (2 endpoints) and 9.8 ps at FF (5
endpoints), all into ``u_stream_concat.gen_record[1].emit``.

Sign-off
========

``signoff run signoff/spiht_enc.toml -j 8 --record`` on the second repair
pass's final database took 27 minutes::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS spiht_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================  ========  ========  ========  ========
Slack (ps)        Setup SS  Setup FF  Hold SS   Hold FF
================  ========  ========  ========  ========
Run 7, ``func``   -21.0     +240.5    -11.5     -13.2
Run 9, ``func``   +5.4      +198.6    +11.7     +5.0
Run 9, ``shift``  +383.8    +436.3    +11.7     +5.0
================  ========  ========  ========  ========

The worst setup path at SS runs from ``out_ready`` to the enable of the
concatenator's output clock gate, whose clock pin sits high in the tree, so
the port budget counted from the registers' mean leaves it little room::

     1.0527 ^ out_ready (in)
     1.1484 ^ u_stream_concat.u_output_gate.gate/ENA (ICGx1_ASAP7_75t_R)
     1.2695 ^ u_stream_concat.u_output_gate.gate/CLK (ICGx1_ASAP7_75t_R)
    -0.0856    library setup time
     0.0054    slack (MET)

The worst hold path at FF runs into a plane buffer SRAM's write data, which
the SRAM's 50 ps hold requirement binds::

     0.2798 ^ gen_lane[0].u_plane_lane.write_data[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.3133 ^ hold9328/Y (HB4xp67_ASAP7_75t_L)
     0.3323 v gen_lane[0].u_plane_lane.buffer.memory/wd_in[4] (fakeram_256x64)
     0.2754 ^ gen_lane[0].u_plane_lane.buffer.memory/clk (fakeram_256x64)
     0.0500    library hold time
     0.0050    slack (MET)

The clock pin slew
peaks at 48.4 ps at TT, the static drop at 0.95% (VDD) and 1.01% (VSS), and
power on the workload is 195.5 mW, 174.5 mW of it in the SRAMs. The drc deck
ran on 120 of the die's 600 windows, as the check draws them, and found no
violation. ``runs/signoff.csv`` now holds this run's figures.

Layout
======

.. image:: r09_route.png

Own checks
==========

On the second pass's final database, with sign-off's SS parasitics for
``check-clock``:

==================  ==================================================  ======
Check               Result                                              Limit
==================  ==================================================  ======
``check-scan``      every one of 8 chains shifts (routed netlist)       pass
``check-mix``       SLVT 6.6% of 54,121 cells                           32%
``check-util``      48.3% routed, core 3:2 within 1%                    3:2
``check-m7``        no signal or clock shape on M7, none on a reserved  pass
                    track
``check-clock``     clk skew 230.0 ps SS, 141.6 ps FF; SRAM offset      fail
                    90.4 and 80.5 ps; clk minus aclk at port registers
                    -22.1 ps SS, -7.9 ps FF; mean insertion 421.1 and
                    261.7 ps (within budget)
==================  ==================================================  ======

``check-clock`` fails on three budgets. The register spread between the 5th
and 95th percentiles is 85 ps at SS (373 to 458 ps), but the nine emit
registers of the concatenator's second record sit on one small gated leaf at
551 to 594 ps, and the repair's clock slew buffer on that leaf added to it.
The trim of the aclk chain balances the mean over all registers, which ended
at -2.9 ps, while the rule is on the port registers, which sit about 20 ps
earlier on ``clk``. Both stand in ``signoff/pending``. ``check-xprop``,
``check-trace``, ``check-latency``, ``check-mask`` and ``check-packer`` ran in
CI on the frozen RTL and passed.

Not run
=======

``make signoff`` as one command: its stages ran one by one here, the second
repair pass by hand with the command that ``make repair2`` now runs. The
reserved-track timing study was not repeated on this database.
