==============================
spiht_enc integration notes
==============================

These notes tell you what the chip level must provide to ``spiht_enc`` and
what the block assumes of its surroundings. The ports and registers are in the
interface description.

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
chip's tree. ``make check-clock`` measures this on a database.

Resets
======

``rst_n`` and ``aresetn`` are asynchronous, active low. Each passes a
two-flop synchronizer in its own domain, and both assertion and release take
effect at the second rising edge of that domain's clock. Hold a reset low for
at least three cycles of its clock. Either reset can be used alone while the
other domain runs. The specification describes what each one drops.

Reserved M7 tracks
==================

Every third M7 track of the block's track grid, counted from the first track
at the die's south edge, belongs to the top level for the sensor and DRAM buses
that cross the block. The block keeps these tracks free of wires, straps and
pins. Its own M7 shapes are minimum-width supply straps on the tracks between.

The block routes no signal on M7. A signal on a free M7 track would run beside
a reserved track for its whole length, next to a top-level bus that switches
at minimum spacing, and the block's own extraction cannot see that neighbour.
With signals on M2 to M6 only, the coupling to the top's buses is through the
M7 supply straps and the vertical distance, and the timing signed off here
holds on the chip.

Power
=====

The block's supply pins are its M7 straps. The top's M8 and M9 straps come
from above. For the block's IR-drop analysis, the top's M8 grid is taken as one
VDD and one VSS strap every 21.6 um, and the feed points are the crossings of
those straps with the block's M7 straps. The first VDD strap lies 5.4 um above
the die's south edge and each VSS strap 10.8 um above its VDD strap, which
gives 972 feed points a rail (``signoff/power_sources.toml``, written by ``make
power-sources`` from the floorplan). The block is held to a static drop of
3% per rail on that model. Each 256x128 SRAM counts 8 mW and each 256x64 5 mW.
The top must budget its own grid's drop on top of the block's. In run 7 the
block's worst static drop was 3.47% on VDD and 4.06% on VSS, both at SRAM
supply pins, so the block does not meet its 3% yet; its standard cells stayed
under 1.2%.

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
