==============================
spiht_enc integration notes
==============================

These notes tell you what the chip level must provide to ``spiht_enc`` and
what the block assumes of its surroundings. The ports and registers are in the
interface description.

Hand-off views
==============

Each revision of the block reaches the chip as the views that ``make
handoff`` writes from the revision's final database (``handoff/README.md``).
The small views are kept in ``handoff/spiht_enc/`` and
``handoff/spiht_enc_eco/``. The GDS, the netlist and the SPEF files stay in
``build/handoff/`` and are rebuilt by the same target. Each revision's
``manifest.txt`` names the run and commit that the views came from and gives
the SHA-256 of every view, the large ones included. Take the views of one
manifest together. The views of ``spiht_enc`` were written from run 18's
database, and ``make check-liberty`` on them passed: every arc within 1 ps
of the block's own timing at SS, TT and FF. Those of ``spiht_enc_eco`` were
written from run 19's database, and ``make check-liberty`` on them passed
the same way (see Revisions).

===============================  ==================================================
View                             Use
===============================  ==================================================
``REVISION.lef``                 placement and routing at the chip
``REVISION_SS.lib``, ``_TT``,    the block as one cell, in functional mode
``_FF``
``REVISION.v``, ``_SS.spef``,    flat chip timing
``_TT.spef``, ``_FF.spef``
``REVISION.gds``                 the chip's layout
``REVISION_func.sdc``,           the block's budgets and exceptions in each mode
``_shift.sdc``
``REVISION_pins.csv``            pin name, direction, edge, layer and centre
``REVISION_margins.csv``         worst interface slack at each corner
===============================  ==================================================

Placement
=========

The die is 291.60 x 195.21 um. The signal pins are on three edges, and the
north edge has none.

=====  =====  ==================================================  ======================
Edge   Layer  Ports                                               Span (um)
=====  =====  ==================================================  ======================
west   M6     ``in_data``, ``in_valid``, ``in_ready`` (130 pins)  y 109.58 to 147.98
east   M6     ``out_data``, ``out_valid``, ``out_last``,          y 128.40 to 148.62
              ``out_ready`` (67 pins)
south  M5     ``axi_*``, ``clk``, ``aclk``, ``rst_n``,            x 0.78 to 270.44
              ``aresetn``, ``scan_*`` (127 pins)
=====  =====  ==================================================  ======================

The chip carries two copies. Place each one in R0 or in MX (mirrored about
the x axis), which the abstract allows with ``SYMMETRY X``. In both, the input
from the wavelet neighbor faces west and the stream to the framer faces east.
Only the AXI, clock, reset and scan pins change edge.

===========  ===========  ==========  ============================  ===============================
Orientation  ``in_*``     ``out_*``   AXI, clocks, resets, scan     Lower-left corner (um)
===========  ===========  ==========  ============================  ===============================
R0           west         east        south                         x = 0.192 n, y = 0.064 m
MX           west         east        north                         x = 0.192 n, y = 0.064 m + 0.022
===========  ===========  ==========  ============================  ===============================

The corner positions assume that the chip lays out its tracks as the platform
does (M5 from 0.012 um at a pitch of 0.048 um, M6 and M7 from 0.016 um at
0.064 um) and reserves every third M7 track from its first. They put the
copy's M5 and M6 pins on the chip's tracks and its reserved M7 tracks on the
chip's reserved ones. Don't use MY or R180. The die width is not a whole
number of M7 pitches, so a copy mirrored about the y axis can have either its
reserved M7 tracks or its M5 pins on the chip's tracks, never both. The
layers' fixed directions rule out the rotations by 90 degrees.

Clocks
======

=========  ========  =============================================================
Clock      Period    Source
=========  ========  =============================================================
``clk``    1.0 ns    core clock
``aclk``   2.0 ns    divided from ``clk`` outside the block, rising edges aligned
                     with every other ``clk`` rising edge at the pins
scan       10 ns     both pins driven in phase by the tester's scan clock
=========  ========  =============================================================

The block times ``clk`` and ``aclk`` as one synchronous pair, with no
synchronizer between them. The two clocks reach the block on separate pins,
and ``aclk`` passes an outside divider, so their edges can be apart at the pins.
The block's constraints allow 20 ps of pin skew between the two clocks, in
either direction, on top of the 30 ps setup and 8 ps hold uncertainty. You must
keep the skew between ``clk`` and ``aclk`` at the block's pins within 20 ps at
every corner, in functional and in shift mode. Scan chains that change clock
domain get a lockup latch, so shift mode holds under the same skew.

Port budgets are counted from the mean clock arrival at the block's port
registers: 400 ps for ``in_*``, 500 ps for ``out_*`` (both on ``clk``) and
1,000 ps for ``axi_*`` on ``aclk``.

Inside the block, the two trees are balanced to each other. The mean insertion
delays of ``clk`` and ``aclk`` at their port registers differ by at most 20 ps
at each corner, so you can drive both pins from one balanced point of the
chip's tree. ``make check-clock`` measures this on a database. In run 18
the two means were 22.9 ps apart at SS and 9.5 ps at FF, so the block does
not meet this yet at SS.

Insertion delay
---------------

The table gives the latency from an ideal edge at each clock pin to the
registers, on run 18's final database, as ``make check-liberty`` prints
it. Earliest and latest are over every register clock pin, the SRAMs'
included (11,238 on ``clk``), and equal the Liberty's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The mean is over
the flip-flops, 11,217 on ``clk`` and 127 on ``aclk``. The figures are
nominal delays without derates. Your driver's delay and the slope that it
gives the pin come on top. With the SDC's ``BUFx4_ASAP7_75t_R`` at the pins
and the derates, ``make check-clock`` on sign-off's parasitics read a mean
register arrival of 457.9 ps on ``clk`` and 461.7 ps on ``aclk`` at SS in
run 18, and 460.3 ps on ``clk`` and 461.7 ps on ``aclk`` in the ECO
revision (run 19). Run 19's rows are the ECO revision's, on run 18's base.

===  ======  ========  =============  =========  =============
Run  Corner  Clock     Earliest (ps)  Mean (ps)  Latest (ps)
===  ======  ========  =============  =========  =============
18   SS      ``clk``   353.6          424.7      677.0
18   SS      ``aclk``  411.5          425.4      442.0
18   TT      ``clk``   274.7          325.7      511.4
18   TT      ``aclk``  312.4          322.2      333.7
18   FF      ``clk``   227.3          269.5      418.4
18   FF      ``aclk``  256.7          264.1      272.7
19   SS      ``clk``   355.6          427.1      692.2
19   TT      ``clk``   275.5          327.5      521.7
19   FF      ``clk``   227.4          270.9      425.6
===  ======  ========  =============  =========  =============

Clock pin slew
--------------

The block's constraints drive ``clk`` and ``aclk`` through
``BUFx4_ASAP7_75t_R``, which gives a rising slew at the pins of 56.6 and
51.3 ps at SS, 36.2 and 32.6 ps at TT and 25.7 and 23.0 ps at FF. Your tree
will give other slews. A pin's slew delays its whole tree, so it cancels on
the paths within one clock but not on the paths between ``clk`` and ``aclk``.

``make clock-slew-study REVISION=...`` (after ``make handoff``) times every
register-to-register path of the ``func`` constraints again with the
extracted parasitics, once with the constraints' driver and once for each
pair of pin slews from 10 to 60 ps. In the base (run 18), at SS and TT the
worst hold does not move (+12.1 and +11.4 ps), and setup stays at +15.2 ps
or more at SS (an SRAM's ``addr_in``, an estimate) and +169.5 ps at TT. At
FF the worst hold is an SRAM's ``wd_in`` at +5.4 ps (an estimate) until the
paths from ``clk`` registers into ``u_axi_regs.sent_sample`` on ``aclk``
take over, which fall as the slew of ``aclk`` rises above that of ``clk``.
The table gives the base's worst register-to-register hold slack at FF in
ps on run 18's database, with the slew of ``clk`` in the rows and of
``aclk`` in the columns, both in ps.

===================  =====  =====  =====  =====  =====  =====
``clk`` \\ ``aclk``   10     20     30     40     50     60
===================  =====  =====  =====  =====  =====  =====
10                   5.4    5.1    3.3    1.4    0.2    -1.0
20                   5.4    5.4    4.4    2.6    1.4    0.2
30                   5.4    5.4    5.2    3.3    2.1    1.0
40                   5.4    5.4    5.4    4.1    2.9    1.7
50                   5.4    5.4    5.4    4.6    3.4    2.2
60                   5.4    5.4    5.4    5.0    3.8    2.6
===================  =====  =====  =====  =====  =====  =====

You must keep the slew of ``aclk`` at the block's pin no more than 30 ps
above that of ``clk`` at FF, where hold is at least +1.0 ps. Within 10 ps
of each other, hold stays at +2.2 ps or more. A slower ``clk`` than
``aclk`` costs nothing. In the ECO revision (run 19) the worst hold at FF
with the constraints' driver is +3.5 ps, on a register path
(``u_stream_concat.next_start[4]``), and the same rule holds: with
``aclk`` no more than 30 ps above ``clk``, hold is at least +1.1 ps, and
within 10 ps of each other at least +2.3 ps. At 10 and 60 ps it reads
-0.8 ps. Setup stays at +14.1 ps or more at SS and +167.7 ps at TT, and
hold at +15.8 ps at SS and +13.1 ps at TT.

The ECO revision's 12 new flops, the live truncation plane's 4 and the 8 record fields,
join the base's leaves: the ECO database holds 11,352 scan flops (run 19,
``make check-scan``) and the base's 11,340.

Resets
======

``rst_n`` and ``aresetn`` are asynchronous, active low. Each passes a
two-flop synchronizer in its own domain, and both assertion and release take
effect at the second rising edge of that domain's clock. Counting the first
rising edge after the pin changes as edge 1, a transfer at edge 2 still
completes when a reset asserts, and the handshake outputs read 0 after it. Hold a reset low for
at least three cycles of its clock. Either reset can be used alone while the
other domain runs. The specification describes what each one drops.

The block's constraints bound each reset pin to 500 ps from the pin to the
synchronizer's first stage, without clock latency, and check no hold there.
The Liberty views carry a setup arc from each reset pin to its clock, which
is the first stage's own check. Bound the chip's reset paths as the block's
SDC does rather than by that arc.

Reserved M7 tracks
==================

Every third M7 track of the block's track grid, counted from the first track
at the die's west edge, belongs to the top level for the sensor and DRAM buses
that cross the block. M7 runs north to south. The block keeps these tracks free
of wires, straps and pins. Its own M7 shapes are minimum-width supply straps on
the tracks between.

In the block's own coordinates, the M7 tracks lie at x = 0.016 + 0.064 k um
(k = 0 to 4555), and track k is reserved when k is a multiple of 3. That gives
1,519 reserved tracks, from x = 0.016 um to x = 291.472 um. The abstract's M7
obstruction comes in 1,519 pieces between them, each kept 0.032 um from a
reserved track, so a minimum-width wire centred on a reserved track keeps its
spacing to the block.

The block routes no signal on M7. A signal on a free M7 track would run beside
a reserved track for its whole length, next to a top-level bus that switches
at minimum spacing, and the block's own extraction cannot see that neighbour.
With signals on M2 to M6 only, the coupling to the top's buses is through the
M7 supply straps and the vertical distance, and the timing signed off here
holds on the chip.

The block's extraction, its SPEF files included, takes every reserved track as
empty and nothing above M7. With the top's wires drawn on every reserved track
of run 18's database (``make m7-study``), setup moved by +0.1 ps at SS and
-1.2 ps at TT in ``func`` and hold by -0.7 ps at SS and -0.4 ps at TT,
because M7 crosses the M6 wires at right angles; no endpoint fails with them
(runs record ``r18_margin.rst``). Flat
chip timing with the block's SPEF does not include this.

Power
=====

The block's supply pins are its M7 straps. The top's M8 and M9 straps come
from above. For the block's IR-drop analysis, the top's M8 grid is taken as one
VDD and one VSS strap every 21.6 um, and the feed points are the crossings of
those straps with the block's M7 straps. The first VDD strap lies 5.4 um above
the die's south edge and each VSS strap 10.8 um above its VDD strap. The
block has an M7 strap pair every 12 tracks, which gives 3,393 feed points a
rail (``signoff/power_sources.toml``, written by ``make power-sources`` from
the floorplan). The block is held to a static drop of 3% per rail on that
model. Each 256x128 SRAM counts 8 mW and each 256x64 5 mW. The top must budget
its own grid's drop on top of the block's. In run 18 the block's worst
static drop was 1.03% on VDD and 1.09% on VSS, an estimate, since the SRAMs'
power comes from their typical views (run 7, with a strap pair every 42
tracks: 3.47% and 4.06%).

For a copy in MX, the modelled straps lie 17.01 um (VDD) and 6.21 um (VSS)
above the copy's lower edge, in steps of 21.6 um. One chip M8 grid with the
corner positions under Placement matches the model exactly for one of the two
orientations. The other copy then sees the M8 straps 0.016 um from the
modelled positions, which is small against the strap pitch, and the block's
drop has not been analysed for that offset.

Output flow control
===================

The framer may hold ``out_ready`` low for any length of time without losing
data. The block first fills its segment records, plane buffers and bank pairs
and then holds ``in_ready`` low, so the wavelet neighbor must be able to wait.
With continuous input, ``in_ready`` fell 999 cycles after ``out_ready`` on
all-zero data and 352 cycles after it on dense data, where the top plane's
buffer fills first (bench runs ``zero_stall`` and ``dense_stall``). These are
measured cases, not a bound: the shortest stall that reaches the input over all
data has not been derived.

In the ECO revision, ``out_ready`` may also stay low for any length of time,
but a full plane buffer no longer stalls the input. While a segment waits for
the output, the segment coded behind it is truncated if the two segments' words
in one lane reach 249 before the flush of its slot 508, and ``in_ready`` falls
only once both bank pairs are busy. The bench figures above are the base
revision's. The specification gives the rule under ECO revision (Flow
control).

Timing at the chip
==================

Time the chip flat with the block's netlist and the SPEF of each corner, or
with the block as one cell from its Liberty views. ASAP7 has one set of
extraction rules, so the three SPEF files hold the same parasitics, and the
corners differ in their cell views alone: SS at 0.63 V and 100 C, TT at 0.70 V
and 25 C, FF at 0.77 V and 0 C. The SRAMs have a typical view only, which every
corner reads, and the block's constraints derate their delays and their setup
and hold checks by 10%. The slack of every path that starts or ends at an
SRAM is therefore an estimate, in the block's figures and in yours.

Liberty views
-------------

Each Liberty view holds the functional mode at one corner: a setup and a hold
arc from each input to its clock, a clock-to-output arc with a load table on
each output, and the clock tree arcs of ``clk`` and ``aclk``. The arcs are
nominal delays from an ideal edge at each pin, without derates, uncertainty,
outside drivers or loads. Apply the chip's own derates and uncertainty to the
block's cell. ``scan_en`` has no arc, because the mode holds it at 0. The arcs
of the reset and scan pins are the clocked checks of their first and last
registers, while the functional constraints bound these pins by
``set_max_delay`` alone.

``make check-liberty`` times the block again at each corner and holds every
arc to its own timing within 1 ps. In run 18 all three corners passed, each
with 712 setup and hold arcs, 228 clock-to-output arcs and the clock tree
arcs. The table below still gives run 7's figures.

The views have two limits, which the check measures without judging them.
The clock-to-output arcs leave out the resistance of the wire from each output
buffer to its pin, so under a load the block's output is later than its arc.
They also keep only the latest path. ``in_ready``, ``out_valid`` and the AXI
ready outputs pass a reset gate, whose path from the reset synchronizer is
the latest, and the handshake flop's own path is much earlier. Time hold on
paths from the block's outputs flat, or take the figures below off the arcs.

=============  =========================================  ===============================================
Outputs        Later than the arc under 10 fF (ps),       Earliest path before the arc (ps),
               SS / TT / FF                               SS / TT / FF
=============  =========================================  ===============================================
``in_ready``   1.5 / 1.4 / 1.4                            205.9 / 162.1 / 136.3
``out_*``      11.5 / 13.4 / 15.0 (``out_data[6]``)       99.9 / 85.7 / 79.6 (``out_valid``)
``axi_*``      1.8 / 1.7 / 1.6                            72.7 / 49.1 / 38.2
``scan_out``   21.3 / 24.1 / 25.9 (``scan_out[1]``)       29.8 / 21.5 / 16.3
=============  =========================================  ===============================================

Interface slack
---------------

``REVISION_margins.csv`` gives the worst slack of the port paths against the
functional budgets, with the constraints' drivers, loads and derates. Hold is
checked against a budget of 0 ps after the mean arrival. In flat timing the
chip's own paths replace the budgets, and these figures are what the block
leaves them. The table gives run 18's figures in ps, from ``make handoff``
at commit ``00e976e``, which reads the parasitics before the constraints, as
sign-off does, so that the budgets' reference register is the one sign-off
takes.

===================  ======  =====  =====  =====
Ports                Check   SS     TT     FF
===================  ======  =====  =====  =====
``in_*`` inputs      setup   282.9  366.0  410.9
``in_*`` inputs      hold    71.4   44.2   27.2
``in_ready``         setup   316.3  394.5  435.5
``in_ready``         hold    188.8  127.2  91.1
``out_ready``        setup   31.9   143.9  205.0
``out_ready``        hold    71.1   49.2   38.1
``out_*`` outputs    setup   124.8  229.2  286.7
``out_*`` outputs    hold    124.3  85.4   63.1
``axi_*`` inputs     setup   677.1  771.0  820.4
``axi_*`` inputs     hold    44.9   25.1   10.4
``axi_*`` outputs    setup   750.9  816.7  854.0
``axi_*`` outputs    hold    90.6   62.0   45.1
===================  ======  =====  =====  =====

The tightest are the input hold figures at FF, 10.4 ps at ``axi_awaddr[6]``
and 27.2 ps at ``in_valid``, and the setup of ``out_ready`` at SS, 31.9 ps,
whose path ends at the enable of the output stage's clock gate.

Margin inside the block
-----------------------

Run 18 meets setup and hold in both modes at every corner, with little
margin inside the block. Its worst setup slack is +15.2 ps at SS in ``func``
and its worst hold slack +5.4 ps at FF, both at SRAM inputs (``addr_in`` and
``wd_in``) and so estimates; away from the SRAMs, setup reads +143.9 ps at
TT (``out_ready`` to the output stage's clock gate) and hold +12.1 ps at SS
and +11.4 ps at TT (the record emit registers). The ECO revision (run 19)
has less hold margin: +14.1 ps of setup at SS and +3.5 ps of hold at FF,
both on register paths (a lane's ``seg_done`` through the patch to another
lane's ``seg_bits[13]``, and a record's ``start[92]`` to ``next_start[4]``).
Any chip condition that moves the internal hold paths by more than that,
such as the clock pin slews above, needs hold repair at the chip.
The block's own constraints carry 30 ps of setup and 8 ps of hold uncertainty,
and 20 ps more between ``clk`` and ``aclk``. A flat chip run with the same
uncertainty reads the block's internal paths as the block's own run does,
less what the chip's real clock edges at the pins and its buses on the
reserved M7 tracks take (3.9 ps of setup at SS in run 7). A chip run with a
smaller uncertainty gains the difference.

Revisions
=========

The base revision ``spiht_enc`` and the ECO revision ``spiht_enc_eco`` have
the same ports, outline, pins, layers and constraints. The ECO is made on the
routed base database, with the clock tree, power grid and macros frozen
(specification, ECO revision). The two pin lists that ``make handoff`` writes
must be equal, and you can place either revision in the same spot.

You see two differences at the pins, which the interface description gives
under ECO revision. ``in_ready`` never falls for a full plane buffer, and a
segment in which a buffer filled before the flush of slot 508 is sent
truncated, with the truncation plane in bits 7 to 4 of header word 0.

The timing differs too. The ECO ties off the buffer-full stall in the logic
behind ``in_ready``, adds the live truncation plane, gates every lane's buffer
writes and feeds the header field, and its repair adds and resizes cells.
Use each revision's own Liberty, netlist and SPEF, and never mix the views of
two manifests. The ECO revision's views in ``handoff/spiht_enc_eco/`` come
from run 19's ECO database, made on run 18's base and signed off under the
same constraints (runs record ``r19_eco.rst``): its worst setup slack is
+14.1 ps at SS in ``func`` and its worst hold slack +3.5 ps at FF, both on
register paths that touch no SRAM. Its pin list equals the base's, and
``make check-liberty`` passed on its views.
