==============================================
Run 10: clock tree study on run 9's placement
==============================================

The block's core clock ``clk`` (1.0 GHz) reaches about 11,200 registers,
most of them behind 142 clock gates, and the 20 SRAMs. ``aclk`` (500 MHz)
clocks the AXI registers. Run 9 passed sign-off, but ``make check-clock``
fails on two rows of ``signoff/pending``, which cover the clock tree budgets
and the balance of clk against aclk. Run 10 rebuilt the tree twice from run 9's
placed database (``3_place.odb`` of the flow scripts of commit ``c17ba2a``),
in two attempts called a1 and a2, and judged each tree at the tree stage,
after the tree's own timing repair and the shift-mode hold step. Both
attempts ran on 4 threads in ``build/cts_study``. Neither was routed or
signed off.

You rebuild an attempt, with the clock check at its end, from the repository
root. The third target checks run 9's own tree::

    make -C flow -f Makefile -f cts_study.mk cts-study-a1
    make -C flow -f Makefile -f cts_study.mk cts-study-a2
    make -C flow -f Makefile -f cts_study.mk cts-study-check-r09

``make -C flow -f Makefile -f cts_study.mk cts-study-report-a2`` (or ``-a1``
or ``-r09``) writes every leaf net's arrival, latest first, to
``build/cts_study/reports`` and prints the check's figures on the flow's own
clock wire estimate. ``flow/scripts/cts_study_repair.tcl`` takes the place of
``cts_repair.tcl``, with its procedures in ``clock_balance.tcl``, and the
report is ``cts_study_leaves.tcl``. ``cts_prepare.tcl`` and the tree builder's
settings are run 9's. A second run of ``cts-study-a1`` wrote a database with
the same checksum as the first.

Measuring at the tree stage
===========================

``make check-clock`` on a tree database estimates the clock wires with the
platform's clock RC (51 ohm/um, a thin-metal figure). The flow builds and
balances the tree with M5's 19 ohm/um, and the routed tree runs on M4 to M6.
On run 9 the three estimates give quite different arrivals:

=========================================  =========  =========  ==========
Run 9, ``clk`` at SS                       Mean (ps)  Skew (ps)  clk - aclk
=========================================  =========  =========  ==========
Tree, ``check-clock`` (platform RC)        520.6      156.0      +65.6
Tree, leaf report (M5)                     451.6      127.1      -11.8
Sign-off, ``check-clock`` on the SS SPEF   421.1      230.0      -22.1
=========================================  =========  =========  ==========

The platform RC makes every long clock wire look slow, while aclk's tree has
almost no wire, so at the tree stage the check reads a balance of 65 to 90 ps
that routing does not keep. The M5 estimate is the closer one to the routed
tree, and the tables below give both. The budgets are 120 ps of skew at SS and
90 ps at FF, 75 ps of SRAM clock pin offset, and 20 ps between the clocks'
port-register means.

Causes in run 9's tree
======================

The leaf report of run 9's tree (M5) shows four groups of late or early
sinks.

* The SRAM clock buffers hung on the last H-tree nets of the register tree.
  ``clknet_4_15__leaf_clk_regs`` drove 16 leaf buffers and 4 SRAM buffers
  over 146 um, and its 240 registers came at 496 to 511 ps (594 to 625 ps on
  the platform RC), the latest ungated registers of the block. Four more
  SRAMs hung on ``clknet_4_0__leaf_clk_regs`` (190 um). The SRAMs on these
  two nets came up to 81 ps after the register mean.
* The tree builder puts the clock gates into a tree of their own (groups of
  4 within 168 um) and then matches the gated branches to the register tree
  with whole delay buffers, 53 of them. The record emit leaves sit behind 2
  and came last (516 to 525 ps). The write gate of lane 3 has none and came
  first (398 ps).
* The scan lockup latch sat 115 um from the leaf that clocks it (the packer
  word gate of lane 11), so its clock pin came at 505 ps (623 ps on the
  platform RC).
* The aclk chain was sized to clk's mean over all registers. That mean sits
  about 9 ps (tree) to 20 ps (sign-off) after the mean at clk's port
  registers, which is what the balance rule compares.

Attempt a1: the SRAM feed and the aclk target
=============================================

Each SRAM now gets a buffer beside the parent of its nearest leaf buffer, fed
from the parent's input net, and a second buffer at its clock pin. The SRAM
wire no longer loads the register tree, and the SRAM sees the same two stages
after the H-tree as the registers. The aclk chain is sized against clk's mean
at the port registers, which are found as the clock check finds them (on
run 9 the same registers and means as the check, to 0.1 ps)::

    Memory u_strip_writer.bank1.memory clocked by clkbuf_memory_17 from clknet_3_0_0_clk_regs, parent clkbuf_4_0__f_clk_regs 173.8 um away
    Clock aclk: port-register mean 445.9 ps at SS, against 436.5, with 13 delay buffers

The SRAM offset fell from 132.0 to 85.8 ps at SS on the platform RC, and from
81.4 to 57.7 ps on M5. The register skew hardly moved, because its two ends
are the emit leaves and the lane 3 write gate on M5, and the lockup latch on
the platform RC, which a1 leaves as they were. The chain's buffers add about
25 ps each, so the 13th overshoots the target by 9.4 ps.

Attempt a2: gated branches, long nets and the lockup latch
==========================================================

a2 keeps a1 and adds three steps.

* Each gated branch, each leaf of the register tree and each SRAM is moved
  towards clk's register mean at SS, measured on M5, in up to 3 rounds. A
  branch more than 0.6 of a buffer delay (26 ps) late skips one delay buffer
  above it, and an early one gets one buffer more. Only delay buffers are
  skipped, because skipping a tree buffer would move its whole subtree onto
  the net above.
* Every clock net that drives 4 or more tree buffers over more than 80 um is
  split at the median of its longer side, and a copy of the driver takes the
  far half (12 nets, ``clknet_4_14__leaf_clk_regs`` and ``4_15`` among them).
* The lockup latch is moved to the centre of its clock leaf's other sinks.
  Shift mode has over 350 ps of setup slack, so the longer chain links cost
  nothing that matters.

::

    Branch balance: register mean 445.7 ps, 310 branches
    Branch balance round 1: 71 branches changed, register mean 451.8 ps, branch means 420.8 to 509.4 ps
    Branch balance round 2: 17 branches changed, register mean 454.2 ps, branch means 430.6 to 509.4 ps
    Branch balance: 38 delay buffers skipped, 50 buffers added

On M5 the register skew fell to 86.5 ps at SS and 59.2 ps at FF, and the SRAM
offset to 37.2 and 34.0 ps. On the platform RC the skew is 128.1 and
111.2 ps. The latest registers are still those of ``clkbuf_4_14`` and
``clkbuf_4_15`` (495 to 511 ps on M5). Their branch point lies 50 to 110 um
from their leaves, and the split placed each driver at its half's centre,
which only moved that wire onto the net above. ``clknet_3_7_0_clk_regs`` now
spans 148 um and costs 40 ps, against 1 ps for its neighbour ``3_6_0``. Every
branch in that region hangs below tree buffers, so the balance had no delay
buffer to skip there.

The balance raised clk's mean by 8.5 ps at SS. The worst setup path, from
``out_ready`` to the enable of the concatenator's output clock gate, counts
from that mean, and it ended 2.3 ps short after the setup repair.

Results
=======

``make check-clock`` on each tree database (platform clock RC, no SPEF):

=====  =============  ===============  ===============  =============
Tree   Skew SS / FF   SRAM offset      clk - aclk       Insertion
       (ps)           SS / FF (ps)     SS / FF (ps)     SS / FF (ps)
=====  =============  ===============  ===============  =============
Run 9  156.0 / 153.9  132.0 / 113.2    +65.6 / +88.8    520.6 / 354.0
a1     153.8 / 153.6  85.8 / 69.7      +65.2 / +88.5    519.8 / 353.3
a2     128.1 / 111.2  72.5 / 68.4      +80.7 / +98.8    521.0 / 352.8
Limit  120 / 90       75 / 75          20 / 20          450 / 300
=====  =============  ===============  ===============  =============

The same figures on the flow's M5 estimate (``cts-study-report-*``):

=====  =============  ===============  ===============  =============
Tree   Skew SS / FF   SRAM offset      clk - aclk       Mean
       (ps)           SS / FF (ps)     SS / FF (ps)     SS / FF (ps)
=====  =============  ===============  ===============  =============
Run 9  127.1 / 91.6   +81.4 / +64.8    -11.8 / +11.1    451.6 / 281.9
a1     127.1 / 91.6   +57.7 / +44.3    -12.0 / +10.9    451.0 / 281.5
a2     86.5 / 59.2    +37.2 / +34.0    +4.0 / +20.9     454.5 / 283.2
=====  =============  ===============  ===============  =============

Timing after the tree's own repair is the flow's ``cts_func`` line, in
``func`` with the repair constraints on placement estimates. Hold cells are
the cells named ``hold*`` in the database. Run 9's log reports 1,292 inserted
hold buffers, but its database holds 5,487. The time is that of the
``4_1_cts`` step:

=====  ========  ========  =======  =======  ==========  ================
Tree   WNS SS    TNS SS    Hold SS  Hold FF  Hold cells  Time
       (ps)      (ps)      (ps)     (ps)
=====  ========  ========  =======  =======  ==========  ================
Run 9  +4.9      0         +14.4    +9.9     5,487       346 s, 8 threads
a1     +2.3      0         +14.9    +9.0     4,482       252 s, 4 threads
a2     -2.3      -2.3      +20.6    +4.9     4,325       326 s, 4 threads
=====  ========  ========  =======  =======  ==========  ================

Shift mode after the tree read hold of +32.3 ps (a1) and +31.0 ps (a2) at SS
and +10.0 ps at FF, so the shift-mode hold step added nothing.

Neither attempt meets the budgets by ``make check-clock`` at the tree stage.
The check on a2 ends::

    corner slow: register skew 128.1 ps, budget 120 ps: FAIL
    corner slow: mean insertion 521.0 ps, budget 450 ps: FAIL
    corner slow: memory offset 72.5 ps, budget 75 ps: pass
    corner fast: register skew 111.2 ps, budget 90 ps: FAIL
    corner fast: mean insertion 352.8 ps, budget 300 ps: FAIL
    corner fast: memory offset 68.4 ps, budget 75 ps: pass

On the flow's M5 estimate, a2 meets the skew and SRAM budgets at both corners
and the balance at SS, and misses the balance at FF by 0.9 ps.

Trials that were dropped
========================

Beside the two attempts, trees were built in a scratch session (not in the
repository) from run 9's placement, with a1's SRAM feed and without the
timing repair.

* ``-balance_levels`` gave exactly the same tree as without it.
* ``-macro_clustering_max_diameter 60`` with ``-distance_between_buffers 60``
  raised the M5 skew at SS from 95.0 to 130.9 ps.
* A balance that added as many buffers per round as the offset asked for,
  against a mean that moved with it, added 115 buffers. It brought the M5
  skew at SS from 95.0 to 75.4 ps and left the platform-RC skew at 127.7 ps.
* With a2's balance and lockup step, a split that kept the copy beside the
  driver gave 87.4 ps on M5 at SS, against 80.6 ps with no split at all.
* Skipping a tree buffer above each wholly late subtree, twice over, moved
  every leaf of ``clkbuf_4_14`` and ``4_15`` onto ``clknet_2_3_0_clk_regs``
  and raised the M5 skew at SS to 178 ps.

The first build of a2, without the lockup latch step, read 157.6 and
138.7 ps of skew on the platform RC. Its latest pin, at 629.7 ps, was the
latch, since the rest of that tree was the same as a2's.

Not checked
===========

Neither tree was routed, and neither went through the repair stage or
sign-off, so the SPEF figures of the two pending rows are not known for
either. The repair stage still trims the aclk chain on the all-register
means, and that was not changed here. The equivalence check was not run on
either netlist, since only buffers were added, removed or moved, and one
latch was moved.
