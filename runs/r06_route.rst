====================================================
Run 6: first routed database and whole sign-off run
====================================================

Run 6 took the design from placement to GDS for the first time and ran the
whole ``signoff run signoff/spiht_enc.toml`` on it. Placement used the scripts
of commit ``8e299d7``, the clock tree to detailed route those of ``8d11b3d``,
and fill and final those of ``6404153``, all on 8 threads.

Scan and clock tree
===================

The stitcher now joins the ``clk`` and ``aclk`` parts of chain 7 through a
DLLx1 lockup latch, and ``make check-scan`` passes on the placed database.

Run 4 had shown that most hold buffers after the tree sat on scan links
between flops of different leaf clock nets. After the tree, each chain is now
restitched so that neighbours share a leaf net, and only the links between
leaf groups see skew::

    Scan links across leaf clock nets: 7779 before, 1659 after reordering
    [INFO RSZ-0046] Found 3729 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2143 hold buffers.

Run 4 had needed 9,437 hold buffers for 7,694 endpoints.

The detailed router also warned of ``scan_en`` with 11,495 pins. Both modes
hold the scan enable constant, so neither the port buffers nor the repair at
placement had touched it, and it hung on the bare port (13.8 pF against the
driver's 184 fF). After the tree, the case analysis is now lifted while the net
gets a port buffer and a buffer tree (193 buffers in 4 nets, which also fixed
the slew of the restitched links).

===============  ========  ========  =========  =========
Stage            WNS (ps)  TNS (ps)  Hold SS    Hold FF
===============  ========  ========  =========  =========
Tree, repaired   +1.9      0         +14.0      +7.1
Shift, repaired  +437.0    0         +24.5      +10.0
Global route     +12.0     0         +13.7      +9.3
Final            +2.2      0         -14.7      -14.5
===============  ========  ========  =========  =========

Routing
=======

With clocks held to M4 to M6 and the tree's double-spacing rule dropped,
global route had no overflow, and its repair inserted 558 hold buffers on 333
endpoints. Antenna repair, which the platform cannot do for lack of a diode
cell, ran for over 15 minutes without an end and is now skipped.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1151583        201052           17.46%             0 /  0 /  0
    M3             1454397        305521           21.01%             0 /  0 /  0
    M4             1140379        101011            8.86%             0 /  0 /  0
    M5             1320645         63245            4.79%             0 /  0 /  0
    M6             1074869        109343           10.17%             0 /  0 /  0
    Total          6141873        780172           12.70%             0 /  0 /  0

.. image:: r06_congestion.png

The picture is the global router's usage of each gcell (``make
congestion-image``): dark blue under 40%, teal under 60%, green under 70%,
yellow under 80%, orange under 90%, red under 100%, and purple over. The SRAMs
read as full because their obstructions take the lower layers. No logic gcell
is over capacity.

The detailed router took 44 min 40 s and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

Filler placement then stopped with ``DPL-0050`` (no fillers for RVTN) beside
the RVT clock gates, so the fill stage now lists RVT fillers too.

Sign-off
========

The whole run took 13 minutes and failed these checks::

    FAIL  structure    5 of 7 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 31 pins over; worst _54246_/A 0.3928 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.014652 ns (at least 0), u_strip_writer.segments_received[3]$_SDFFE_PN0P_/QN
                 to u_axi_regs.received_sample[3]$_DFF_P_/D
            fail hold/shift/SS: -0.02834 ns (at least 0), scan_in[2] to gen_lane[0].u_plane_lane.half_bits[3]$_DFF_P_/SI
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  gatesim      14 of 24 items passed
            fail final/test=workload: BENCH FAIL cycle 1437: output: word 279 (segment 0, word 279)
                 is last 0 data f4a395a923ef24de, expected last 0 data f4a395e923ef24de
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 11353 registers' next states differ from the synthesised netlist:
                 gen_lane[3].u_plane_lane.gen_restructured.packer.residual[38], ...word_data[38]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 106.23 ps (at most 60), u_core_reset_sync.first_stage$_DFF_P_/CLK
    FAIL  rtl          5 of 6 items passed

Lock, size, placement, design, bench, grid, crossings, macros, coverage,
parasitics, corners, mutants, lvs, exceptions, sdc, constrained, routing, drc
and goals passed. DRC found no marker outside the 14 rules that stock blocks
also break (42,892 such markers, not judged), and LVS passed.

Causes and fixes
================

- **A stuck data bit (gatesim, equiv).** The reorder moved the chain's end to
  the new last flop by following the ``scan_out`` path back through buffers.
  On chain 4 that path passed a placement repair buffer that also drove the
  packer's ``residual[38]`` logic, and the reorder moved that buffer's input
  too. The reorder now stops at the first buffer whose output has other loads
  (commit ``60a6b75``). The equivalence check then passed on the new tree's
  netlist.
- **Structure.** ``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0, and
  address bits 1 and 0, write data bits 31 to 12 and the strobes of bytes 2
  and 3 are ignored, as the interface description states. They are listed
  under ``[[allow]]``.
- **Hold, slew and the synchronizer's clock pin.** The ECO stage on the
  routed database (commit ``cee3247``) repairs slew and hold on the extracted
  parasitics, with the scan ports held to their shift budgets, and gives a
  register clock pin over 40 um from its driver its own buffer. The core
  reset synchronizer's first stage sits beside ``rst_n`` at the south edge, 78
  um from its leaf driver.
- **Clock balance.** Sign-off read the mean register arrival of ``aclk`` 34 ps
  after ``clk`` at SS (439 against 405 ps), so the ``clk`` to ``aclk``
  crossings lost hold. The ``aclk`` delay chain had been sized on estimated
  wires, and the extracted ``clk`` tree came out faster. Taking one link out of
  the chain on the extracted parasitics brought the lead to 10.8 ps at SS and
  -5.5 ps at FF on a copy of this database, but inside the ECO's incremental
  routing ``remove_buffers`` stopped with ``GRT-0703`` (no segment connects to
  the pin position). The step was taken out again, so the crossings are held
  by hold buffers, and the balance stays open.
- **rtl.** Besides the stuck bit, the eight truncation-field registers and the
  four header bits that read them differ from the RTL. The RTL loads those
  registers with 0 at every record, and the RTL reading folds them to a
  constant, while synthesis keeps them as flops for the ECO; in the netlist
  their value before the first record is unknown. This stays open until the
  ECO loads them with a live value.

Not run in this run: power and IR (the workload failed on the final
netlist), the project's scan shift on the routed netlist.
