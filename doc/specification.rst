=========================
spiht_enc specification
=========================

``spiht_enc`` is the bit-plane-parallel SPIHT encoder of an airborne camera
compressor. It takes three-level 9/7 wavelet coefficients from the wavelet
neighbor at its west edge, codes every bit plane of a segment at once in one
lane per plane, and sends the planes, most significant first and behind a
length header, to the downlink framer at its east edge. Configuration is on
AXI4-Lite at the south edge. The block is one flat ASAP7 level that closes at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The compressor chip carries two
copies.

The strip layout and the pipelining of strips follow *Strip Based Embedded
Coding of Wavelet Coefficients for Large Images* (sections 4 and 5). The
four-tree coding unit follows *Multi-Mode Embedded Compression Codec Engine
for Power-Aware Video Coding System* (section III).

The ports and registers are in the interface description, and the clocks,
resets and physical hand-off in the integration notes.

Segments
========

A segment is one strip of the three-level transform: 8 lines by 512 columns,
4,096 coefficients. It arrives in raster order, row 0 first, as 512 input words
of 8 coefficients each. Word ``w`` of row ``r`` holds columns ``8w`` to
``8w + 7``, and column ``8w + i`` sits in bits ``16i + 15`` to ``16i``. There
is no framing signal. Segment boundaries are counted from reset, so the first
word accepted after a reset is row 0, word 0 of a new segment.

Each coefficient is 16-bit sign-magnitude. Bit 15 is the sign and bits 14 to 0
are the magnitude ``m``.

The subbands stand in the strip as follows (rows and columns of the strip).

========  ========  ===========  ===============================
Subband   Level     Rows         Columns
========  ========  ===========  ===============================
LL3       3         0            0 to 63
HL3       3         0            64 to 127
LH3       3         1            0 to 63
HH3       3         1            64 to 127
HL2       2         0 and 1      128 to 255
LH2       2         2 and 3      0 to 127
HH2       2         2 and 3      128 to 255
HL1       1         0 to 3       256 to 511
LH1       1         4 to 7       0 to 255
HH1       1         4 to 7       256 to 511
========  ========  ===========  ===============================

A node at band-local row ``a`` and column ``b`` of a level-3 or level-2
subband has four children in the same orientation one level down, at
band-local rows ``2a`` and ``2a + 1`` and columns ``2b`` and ``2b + 1``.

Coding units
============

A coding unit is the four adjacent trees of one LL3 column ``g`` (0 to 63):
the root LL3[g], which has no descendants, and the full trees under HL3[g],
LH3[g] and HH3[g]. A unit holds 64 coefficients (4 roots, 12 level-2 and 48
level-1), so a segment is 64 units. Units are coded in column order.

For a node ``c``, D(c) is the set of its descendants and L(c) the set of its
descendants other than its children. ``D`` and ``L`` also stand for the OR of
the magnitudes in the set. The encoder never needs more than that OR, because
every set test compares it with a power of two.

Issue slots
-----------

The tree sequencer issues a unit in 8 slots of 8 coefficients, one slot per
cycle. The table gives the strip row and column of each coefficient position
``i`` for unit ``g``, with ``h = 2g`` and ``k = 4g``.

====  ======================================================  ==================================================
Slot  Positions 0 to 3                                        Positions 4 to 7
====  ======================================================  ==================================================
0     LL3 (0, g), HL3 (0, 64+g), LH3 (1, g), HH3 (1, 64+g)    HL2 (0, 128+h), (0, 129+h), (1, 128+h), (1, 129+h)
1     LH2 (2, h), (2, h+1), (3, h), (3, h+1)                  HH2 (2, 128+h), (2, 129+h), (3, 128+h), (3, 129+h)
2     HL1 (0, 256+k), (0, 257+k), (1, 256+k), (1, 257+k)      HL1 (0, 258+k), (0, 259+k), (1, 258+k), (1, 259+k)
3     HL1 as slot 2, rows 2 and 3                             HL1 as slot 2, rows 2 and 3
4     LH1 (4, k), (4, k+1), (5, k), (5, k+1)                  LH1 (4, k+2), (4, k+3), (5, k+2), (5, k+3)
5     LH1 as slot 4, rows 6 and 7                             LH1 as slot 4, rows 6 and 7
6     HH1 (4, 256+k), (4, 257+k), (5, 256+k), (5, 257+k)      HH1 (4, 258+k), (4, 259+k), (5, 258+k), (5, 259+k)
7     HH1 as slot 6, rows 6 and 7                             HH1 as slot 6, rows 6 and 7
====  ======================================================  ==================================================

In slots 2 to 7, positions 0 to 3 are the children of a level-2 parent A and
positions 4 to 7 the children of its right-hand neighbour B. A and B are the
level-2 nodes issued in slot 0 (positions 4, 5 for slot 2 and 6, 7 for slot 3)
and slot 1 (positions 0, 1 for slot 4, 2, 3 for slot 5, 4, 5 for slot 6 and 6,
7 for slot 7). The root above A and B is R: HL3[g] in slots 2 and 3, LH3[g] in
4 and 5, HH3[g] in 6 and 7.

Alongside the coefficients, each slot carries up to two grand-descendant ORs
from the maxima bank:

====  ====================  ====================
Slot  First OR              Second OR
====  ====================  ====================
0     L(HL3[g])             not used (0)
1     L(LH3[g])             L(HH3[g])
2, 3  L(HL3[g])             L(HL3[g])
4, 5  L(LH3[g])             L(LH3[g])
6, 7  L(HH3[g])             L(HH3[g])
====  ====================  ====================

The descendant ORs are formed from these at issue, because the children that
complete them are issued in the same slot. In slot 0, D(HL3) is L(HL3) OR the
magnitudes at positions 4 to 7. In slot 1, D(LH3) is L(LH3) OR positions 0 to
3, and D(HH3) is L(HH3) OR positions 4 to 7. In slots 2 to 7, D(A) is the OR of
positions 0 to 3 and D(B) the OR of positions 4 to 7.

Plane coding
============

Lane ``j`` (0 to ``LANES - 1``) codes plane ``p = 14 - j``. The lowest coded
plane is ``P_low = 15 - LANES``, which is 1 at the 14 lanes of this revision.

The segment's top plane ``n`` is the leading-one plane of the OR of all 4,096
magnitudes. A lane codes its plane only when ``p <= n``. Lanes above ``n`` write
nothing for the segment, and a segment whose magnitudes are all zero codes no
plane. The header carries ``n``, so empty top planes cost no bits.

Bit rules
---------

Write ``S(x, q)`` for "``x >= 2^q``", with ``S(x, 15)`` false. At plane ``p`` a
lane emits three kinds of item, each of zero to two bits.

Coefficient ``c`` with magnitude ``m``, sign ``s`` and a reached flag:

* not reached: nothing;
* reached and ``S(m, p+1)``: one refinement bit, bit ``p`` of ``m``;
* reached otherwise: the significance bit ``S(m, p)``, followed by ``s`` when
  that bit is 1.

D test of a set with OR ``D`` and an active flag: when active and not
``S(D, p+1)``, one bit ``S(D, p)``.

L test of a node with ORs ``D`` and ``L``: when ``S(D, p)`` and not
``S(L, p+1)``, one bit ``S(L, p)``.

Bit order within a unit
-----------------------

Each slot yields one group of bits, in this order (``m_i`` is the magnitude at
position ``i``).

Slot 0
  coefficients 0, 1, 2, 3, all reached; D test of HL3, always active; coefficients
  4 to 7, reached when ``S(D(HL3), p)``; L test of HL3.

Slot 1
  D test of LH3, always active; coefficients 0 to 3, reached when
  ``S(D(LH3), p)``; L test of LH3; D test of HH3, always active; coefficients 4
  to 7, reached when ``S(D(HH3), p)``; L test of HH3.

Slots 2 to 7
  D test of A, active when ``S(L(R), p)``; coefficients 0 to 3, reached when
  ``S(D(A), p)``; D test of B, active when ``S(L(R), p)``; coefficients 4 to 7,
  reached when ``S(D(B), p)``.

A group holds at most 20 bits (slot 1) and at most 18 in the other slots. A
plane of one unit holds at most 146 bits: 64 coefficients of 2 bits and 18 set
tests. A plane of one segment therefore holds at most 9,344 bits, 146 words.

These rules give exactly the bits that SPIHT emits at plane ``p`` on the
four-tree unit, with LIP starting as the four roots and LIS as the three roots
with descendants (type A). A set test always comes before the coefficients it
gates, and every condition depends only on higher planes or on earlier bits of
the same plane, so a decoder can follow the same order. Only the order within a
plane differs from list-based SPIHT, and the bit count of every plane is equal.
The reference model compares it with a list-based SPIHT coder.

Decoding a partial plane
------------------------

A decoder reads a plane's items in order and stops at the first item whose bits
are not all present. Coefficients and sets after that point keep the state that
the higher planes gave them. The same rule applies to every plane that follows a
cut plane, so a coefficient whose significance bit was lost at plane ``p`` is
never refined at a lower plane. In the base revision only the budget cuts a
plane, and no plane follows the cut one. The ECO revision also stops planes when
a buffer fills (see Decoding a truncated segment).

Stream format
=============

Each lane packs its groups into 64-bit words, first bit in bit 0. A plane ends
with a partial word padded with zeros, so every plane starts on a word
boundary. The output link carries, for each segment, a header of
``H = 1 + ceil(LANES / 4)`` words (5 at 14 lanes), then the coded planes from
``n`` down to ``P_low``, each in ``ceil(bits / 64)`` words. Planes of length 0
take no words. ``out_last`` marks the segment's last word.

Header word 0:

=======  =============================================================
Bits     Field
=======  =============================================================
3:0      ``n``, the top plane; 15 when every magnitude is zero
7:4      truncation plane, 0 in the base revision (see ECO revision)
11:8     ``P_low``, the lowest coded plane
15:12    0
31:16    bytes emitted for the segment, header included
63:32    0
=======  =============================================================

Header words 1 to ``H - 1`` give the coded length of each plane in bits, before
the budget cut: lane ``j`` in word ``1 + j/4``, bits ``16(j mod 4) + 15`` to
``16(j mod 4)``. Lanes above ``n`` and unused fields read 0.

Budget and truncation
---------------------

``BUDGET`` (bytes) limits each segment to ``W = floor(BUDGET / 8)`` words,
header included. The stream is cut after word ``W``, so the last planes are
partly or wholly dropped. A segment that needs fewer words is sent whole. A
write to ``BUDGET`` is clamped to the range ``8H`` to the ceiling, 2,560 bytes,
and reads back clamped. A segment takes the value that ``BUDGET`` holds when
the concatenator starts its header.

Budget ceiling
--------------

The ceiling follows from the worst rate at which the lanes take their buffers'
ports (review item R1). A packer flushes at most 146 words a segment, 28.5% of
512 cycles, and a flush has priority over the concatenator's read. A segment
must be sent within about one segment time of finishing, because its record is
needed again two segments later (see Flow control). The window is 512 cycles
less about 15 cycles of pipeline and record handover, about 497 cycles, in
which at least 71.5% of cycles can read: 355 words. The concatenator changes
lanes without a bubble, and the output register and mux pipeline take about 6
cycles more. The ceiling of 320 words (2,560 bytes) leaves about 9% for the
rest. In a unit test of the concatenator with the port taken in a random 28.5%
of cycles, 320 words took 447 cycles on average and 470 at worst from the start
of the header to the last read, inside the window. At that ceiling the sustained workload on dense data runs at 8
coefficients per cycle with no stall.

Flow control
============

Coefficient banks
-----------------

Segment ``s`` is written into bank pair ``s mod 2``. Even rows go to bank
``2 * pair`` and odd rows to bank ``2 * pair + 1``, at address
``64 * floor(row / 2) + word``. The strip writer writes a word per cycle. The
sequencer reads at most one even-row and one odd-row word a cycle.

A pair becomes busy when the segment in it is complete, which the maxima
builder signals 2 cycles after the segment's last word, once its last maxima
entry is written and ``n`` is known. The sequencer releases the pair in the
cycle after its last read of that segment, in unit 62. The writer starts a
segment in a pair only while the pair is not busy. With continuous input the
writer needs the pair again 2 cycles after its release, so no cycle is lost at
a segment boundary. The ``workload`` run shows 8 coefficients per cycle.

Word buffer
-----------

A unit needs 22 distinct words, and each level-3 word serves 8 units, each
level-2 word 4 and each level-1 word 2. The sequencer reads each word once: the
level-1 words of an even unit during its slots 2 to 7, and the level-3 and
level-2 words of an even unit during the odd unit before it. It keeps the other
halves of the level-1 words for the odd unit, and the level-2 and level-3
words until the last unit that uses them.

Coefficient-to-packer latency
-----------------------------

The latency is counted from the cycle in which the sequencer reads a
coefficient out of its word buffer (or bank output register) for issue, which
is also where a stall acts, to the cycle its bits enter the packer (review item
R5). That cycle is 0. The pipeline is issue register (0), compare and broadcast
register (1), lane input register (2), bit derivation (3), two compaction
stages (4 and 5), and the packer (6). The latency is 7 cycles against a limit
of 8. Every lane has the same depth, so the lanes work in lockstep. A lane
reports a segment done 2 cycles after its last group enters the packer, when
the segment's last word is in the packer's output register or the buffer's
write register.

Plane buffers and the buffer-full stall
---------------------------------------

Each lane's 256x64 buffer is used circularly. A segment's words in a lane are
contiguous and follow the previous segment's. The concatenator frees a lane's
words of a segment as soon as it has finished with that lane for the segment.
A lane is full when fewer than 8 words are free. In the base revision any full
lane stops the sequencer at its word buffer read and holds ``in_ready`` low, so
the input stalls whenever a plane buffer fills. Up to 7 slots are in flight
behind the stall, at most 140 bits, and with a residual and a queued flush no
more than 5 words reach the buffer after it, within the 8 kept free.

Segment records and the output stall
------------------------------------

The concatenator keeps two segment records, each with ``n``, every lane's
start address and bit length, and the 4-bit truncation field. The sequencer
takes a record when it starts a segment, and the concatenator returns it when
it has sent the segment's last word. The sequencer starts a segment only when a
record is free. With ``out_ready`` low, one segment waits in the output and a
second in the records, the sequencer stops, the writer fills both bank pairs
and ``in_ready`` falls. This is the output link's flow control (review item
R2). No segment is lost or merged, and the stream resumes exactly where it
stopped.

Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
pin is asynchronous and passes a synchronizer of two plain flip-flops in its
own domain, and only the synchronizer's output resets logic or gates ports.
Assertion and release both take effect at the second rising edge after the pin
changes, so every path from the synchronized reset is timed. Counting the first
rising edge after the pin changes as edge 1, a transfer at edge 2 still
completes when a reset asserts, and the handshake outputs read 0 after it. A
reset held for at least three cycles of its clock is always seen.

Only control state is reset. While a domain is in reset, its handshake outputs
(``in_ready``, ``out_valid``, and the AXI ready and valid outputs) read 0, so
no port accepts or offers a transfer. A transfer that completed before the
synchronized reset asserted stands, and everything after it is dropped.

A reset of the ``clk`` domain alone drops the segment being received, every
segment waiting or in the lanes, and the segment being sent. The framer sees
``out_valid`` fall, possibly before ``out_last``, and must discard a partial
segment. The first word accepted after the reset starts a new segment. The
registers keep their values.

A reset of the ``aclk`` domain alone returns ``BUDGET`` to the ceiling and
drops any AXI transaction in progress. A master must not rely on a response to
a request issued before the reset. The core continues, and segments whose
header forms after the reset use the reset value.

Units
=====

The RTL has one module per unit. Each memory, clock gate and synchronizer is
instantiated through a wrapper (``sram_256x128``, ``sram_256x64``,
``clock_gate``, ``sync_cell``).

==================  =============================================================
Unit                Function
==================  =============================================================
``strip_writer``    accepts input words through a registered ``in_ready`` and a
                    skid buffer, writes the coefficient banks and owns their
                    ports
``maxima_builder``  accumulates the L ORs of every root in the segment's maxima
                    bank, finds ``n``, and owns the maxima banks' ports
``tree_sequencer``  walks the 64 units of a segment, keeps the word buffer and
                    issues a slot per cycle
``plane_compare``   turns each issued magnitude and set OR into a thermometer
                    of plane tests and broadcasts them to the lanes
``plane_lane``      selects its plane's tests, derives and compacts its bit
                    group, and holds ``lane_packer`` and the plane buffer
``lane_packer``     the one-cycle loop: fill pointer plus group size steers the
                    merge of residual and incoming bits and the 64-bit flush
``stream_concat``   keeps the segment records, forms the header and reads the
                    plane buffers through a pipelined multiplexer
``axi_regs``        AXI4-Lite slave and the registers, on ``aclk``
==================  =============================================================

Unit signals
------------

The units meet only through these signals, all on ``clk``. A pulse is one
cycle high. Read data from a memory is valid in the cycle after the read.

==========================  =====================  ===========================================================
Signal                      From, to               Meaning
==========================  =====================  ===========================================================
``word_valid``, ``word_*``  writer, builder        the word written to a bank this cycle, with its row, index
                                                   and pair
``bank_read[b]``,           sequencer, writer      read of coefficient bank ``b`` at that address; data on
``bank_read_addr``                                 ``bank_read_data`` next cycle
``pair_busy[P]``            sequencer, writer      pair ``P`` may not be written
``segment_ready``,          builder, sequencer     pulse: the segment in ``segment_pair`` is complete and its
``segment_pair``,                                  maxima are written; ``segment_top`` is its ``n``
``segment_top``
``mx_read``, ``mx_read_*``  sequencer, builder     read of maxima entry ``mx_read_addr`` of bank
                                                   ``mx_read_pair``
``record_free``,            concatenator,          a record is free; the sequencer takes it with a pulse
``record_take``,            sequencer              when it starts a segment, with the segment's ``n``
``record_top``
``issue_*``                 sequencer, compare     one slot: ``issue_slot``, first and last slot of the
                                                   segment, ``n``, 8 coefficients (position ``i`` in bits
                                                   ``16i + 15`` to ``16i``) and two L ORs (bits 14 to 0 and
                                                   29 to 15)
``bc_*``                    compare, lanes         the slot one cycle later, with ``bc_ge`` (position ``i``
                                                   in bits ``16i + 15`` to ``16i``, bit ``q`` is
                                                   ``S(m, q)``, bit 15 is 0), ``bc_mag``, ``bc_sign``, and
                                                   the thermometers of D and L for the slot's two sets
``seg_done``,               lanes, concatenator    pulse: the segment's last word is queued for the buffer;
``seg_bits``,                                      the lane's bit count and start address for it. Every
``seg_start``                                      lane pulses in the same cycle, coded or not
``taken_next[j]``           lane, concatenator     lane ``j`` writes its buffer in the next cycle, so a read
                                                   may not be issued for that cycle
``read_en[j]``,             concatenator, lane     read of lane ``j``'s buffer; data next cycle
``read_addr[j]``
``free_segment[j]``         concatenator, lane     pulse: the lane's words of its oldest segment are free
``full[j]``                 lane, top              fewer than 8 words are free in lane ``j``
``stall``                   top, writer and        any lane full, registered once
                            sequencer
``budget_bytes``            registers,             ``BUDGET``, already clamped
                            concatenator
==========================  =====================  ===========================================================

Maxima bank
-----------

Maxima bank ``pair`` holds segment ``s`` with ``pair = s mod 2``. Entry
``8t + q`` holds L of roots of orientation ``t`` (0 HL3, 1 LH3, 2 HH3) for
units ``8q`` to ``8q + 7``, unit ``8q + u`` in bits ``15u + 14`` to ``15u``.
Four consecutive level-1 words of a row cover the 8 units of one entry, so the
builder ORs them in a register and then writes the entry, reading it first on
every row but the band's first (row 0 for HL1, row 4 for LH1 and HH1). That is
one read and one write every four cycles.

Lane packer
-----------

The packer holds a residual of up to 63 bits and a fill pointer. In a cycle with
a group of ``b`` bits it merges the group at the pointer. When the pointer plus
``b`` reaches 64 it flushes the low 64 bits and keeps the rest. The pointer's
next value depends on this cycle's, so the loop stays one cycle. At the last
group of a segment the packer also flushes a partial word, and if that cycle
already flushes a full word, the partial one goes in the next cycle, which
cannot flush because the residual is then empty. The packer registers each
flush, so the word leaves it in the cycle after its group and is written to
the buffer a cycle later, and the concatenator sees one cycle ahead that the
port will be taken. The reference packer is the loop written plainly, and the
restructured packer, which the build uses, reproduces its port trace cycle for
cycle.

Concatenator
------------

A record's lengths and starts are complete when the segment's last group has
left every packer. The concatenator starts the segment's header once that is
so and the previous segment's last word has been read. It takes the budget
that ``BUDGET`` holds in that cycle, and reads the planes from ``n`` down, one
word per cycle, skipping a cycle for a lane whose port is taken. Reads of
consecutive lanes follow without a gap. Read data returns through a fixed
pipeline into an output queue that always has room for every read in flight.

Sizes and margins
=================

=================================  ================  ================================================
Item                               Value             Derivation
=================================  ================  ================================================
Lanes (``LANES``)                  14                nearest 48,000 cells, see below
Lowest coded plane                 1                 ``15 - LANES``
Header                             5 words           ``1 + ceil(LANES / 4)``
Largest plane of a segment         146 words         64 units of 146 bits
Budget ceiling                     2,560 bytes       worst flush rate, see Budget ceiling
Plane buffer kept free (skid)      8 words           at most 5 written after a stall
Coefficient-to-packer latency      7 cycles          limit 8
Macro area                         18,258 um2        six 16.72 x 84.0 um, 14 of 16.72 x 42.0 um
Standard-cell area                 6,235 um2         synthesis at 14 lanes, before scan and repair
Core                               289.44 x 193.05   46% of standard cells and SRAMs on the frozen
                                   um                scan netlist (run 6), 3:2
Die                                291.60 x 195.21   core and a 1.08 um margin on each side
                                   um
Die area                           56,923 um2        291.60 x 195.21 um
=================================  ================  ================================================

``LANES`` was set from the cell count of the first synthesis, which was
40,361 cells at 12 lanes, 34,641 at 10 and 46,213 at 14 (run 2 of the runs
table). Fourteen lanes come nearest the planned 48,000 cells and code planes 14
to 1.

RTL freeze
----------

The RTL is frozen at commit ``fed5e55``, the last change to its logic; later
commits change only comments in ``rtl/``. Later changes to the design are made
as ECOs on the routed database.

The outline was derived from the frozen scan netlist at 46% utilization
(standard cells and macros over core area) and 3:2 width to height. In run 6
the scan netlist holds 7,387 um2 of standard cells without taps and 18,258 um2
of SRAMs, which at 45.9% gives a core of 289.44 x 193.05 um (55,876 um2,
width to height 1.4993). The core is placed on whole rows and sites, so it
comes out just under 46%. With the 1.08 um margin, the die is
291.60 x 195.21 um, 56,923 um2. ``make check-util PLACED=1`` measures both
figures on the placed database.

Floorplan and clocking
======================

The floorplan follows the data flow from west to east in three logic regions
between four macro groups. Macros stand upright (R0 or MY), with their pin edge
towards the logic that uses them.

=======  ==================================  ==========================  =========
Group    Place                               Macros                      Pin edge
=======  ==================================  ==========================  =========
W1       against the west edge               CB0, CB1                    east
W2       about 40 um east of W1              CB2, CB3                    west
W3       back to back with W2                MX0, MX1                    east
C        centre                              PB12, PB13                  east
E3       east of the centre                  PB0 to PB3                  west
E2       back to back with E3                PB4 to PB7                  east
E1       against the east edge               PB8 to PB11                 west
=======  ==================================  ==========================  =========

A column holds at most four plane buffers, so 13 and 14 lanes need a fourth
plane-buffer column. At 14 lanes it is the short column C of the two lowest
planes, which come last in the stream and are the first that the budget cuts. A core too short for a stack of two 84 um banks puts a
bank pair side by side. The floorplan script derives the stacks from ``LANES``
and the core size and stops when they don't fit.

Signals route on M2 to M6. M7 carries only the block's minimum-width supply
straps, between the tracks that the top level reserves (every third M7 track),
so no signal wire of the block runs beside a top-level bus.

``clk`` clocks the core at 1.0 GHz and ``aclk`` the AXI slave at 500 MHz, with
rising edges aligned at every other ``clk`` edge at the pins. The two are timed
as one synchronous pair. Clock gates are the kit's integrated gate behind
``clock_gate``, with ``scan_en`` as test enable.

Clock tree
----------

The tree must meet the budgets below on the extracted routed database.
``make check-clock`` measures them, taking each register's arrival midway
between early and late, as the port budgets do.

=================================================  ==========  ==========
Budget                                             SS          FF
=================================================  ==========  ==========
``clk`` register skew (latest minus earliest)      120 ps      90 ps
``clk`` mean register insertion                    450 ps      300 ps
SRAM clock pin from the ``clk`` register mean      75 ps       75 ps
``clk`` minus ``aclk`` mean at the port registers  20 ps       20 ps
=================================================  ==========  ==========

The skew budget leaves 88% of the cycle to the deepest logic, the
concatenator's lane selection, whose launch and capture registers can sit at
opposite ends of the spread. The insertion budget follows from about ten
buffer levels of 35 ps, and it keeps the on-chip variation on the unshared
part of the tree below 25 ps. The SRAM clock pins are fed after the tree is
built, each by a buffer driven from the net that feeds the nearest register
leaf buffer, so they arrive with that leaf's registers. The ``clk`` and ``aclk``
limit is the integration notes' pin-skew limit, since the two clocks arrive
aligned at the pins.

ECO revision
============

The ECO revision ``spiht_enc_eco`` truncates a segment when a plane buffer
fills, where the base revision stalls the input. Both revisions are delivered,
because the truncation field in the header needs the approval of the
ground-segment decoder. Everything else in this specification holds for the
ECO revision unchanged, and a segment in which no buffer fills is sent exactly
as the base revision sends it.

Buffer fill
-----------

A lane fills at the flush that brings its used words to 249, which leaves
fewer than 8 of its 256 words free. Used words include every word of
earlier segments that the concatenator has not yet freed. The fill sets the
segment's truncation plane to the lane's plane. From the group that enters the
packers 4 cycles after the filling flush, that plane and every lower plane
write nothing more to their buffers until the segment ends, and that includes
the partial word at the end of the segment. The lanes keep coding and packing
the stopped planes, so every lane stays in step and only the buffer writes
stop.

The lanes take one slot of a segment per cycle, so a fill at the flush of
slot ``i``'s group stops the planes from slot ``i + 4``. A fill at the flush
of slot 508 or later, which includes the segment's partial last word, comes
too late to stop a group, and the segment is sent whole.

If several lanes fill in one cycle, the highest of their planes is taken. A
later fill of a higher plane raises the truncation plane and stops the planes
between from its own stop slot on. Neither case arises in operation. Only the
segment before is still in the buffers while a segment is coded (see End of a
truncation). Two planes of one segment hold at most 14,592 bits (3 bits a
coefficient over both planes and 18 set bits a unit in each), 230 words with
their partial words. Two lanes therefore hold at most 460 words, short of the
498 that two fills need. The hardware still follows the rule.

Stopped planes
--------------

A stopped plane keeps the ``w`` whole words that it flushed before its stop
slot, which hold the first ``64w`` bits of the coded plane. The bits of the
word that was being filled at the stop are lost. The segment record gives the
plane the length ``64w``, so the header carries that length and the
concatenator sends exactly those words. Every plane above the truncation plane
keeps its coded length.

The truncation plane goes into the segment record's 4-bit field in the cycle
in which the lanes report the segment done, and from the record into bits 7 to
4 of header word 0. The field reads 0 when no buffer filled before the flush
of slot 508 of the segment. At 14 lanes plane 0 is never coded, so 0 always means that nothing
was cut.

End of a truncation
-------------------

The truncation plane clears in the cycle in which the record takes it, so
every segment starts with no plane stopped, and a fill in one segment never
stops a plane of the next. The record keeps the plane until the segment's last
word has been sent, however long the segment waits for the output (review item
R3).

A lane cannot be full when a segment starts. The sequencer starts a segment
only with a free record, so the segment two before has been sent and freed,
and the segment before holds at most 146 words of a lane.

Truncation and the budget
-------------------------

The budget applies to the stream that the truncation leaves. The header and
then every plane's recorded words, from ``n`` down, are cut after word ``W``
exactly as under Budget and truncation. The header's byte count gives the
words sent, and its plane lengths are those of the record. A budget cut above
the truncation plane drops the stopped planes' words like any others, and the
field still gives the plane that filled. A segment whose recorded words fit
the budget is sent whole.

Decoding a truncated segment
----------------------------

You read the truncation plane ``t`` from header word 0. Planes ``t`` down to
``P_low`` are partial planes whose length fields give the bits written, always
whole words, and a plane that the budget cut is partial too. The rule under
Decoding a partial plane applies to each of them in turn. You stop plane ``t``
at its first item whose bits are not all present, and you stop each lower plane
at its own first incomplete item or at the item where the plane above stopped,
whichever comes first. The planes stop writing in the same slot, but each
plane's last whole word ends at its own place, so the stops step down from
plane to plane. A coefficient or set after a plane's stop keeps the state that
the higher planes gave it. Planes above ``t`` are whole unless the budget cut
them.

Flow control
------------

``in_ready`` no longer falls for a full buffer, and a full lane never stops the
sequencer. The input stalls only when both bank pairs are busy, which happens
when two segments wait for the output and no record is free (see Segment
records and the output stall). The sustained
throughput is 8.0 coefficients per cycle, as in the base revision. The
coefficient-to-packer latency stays 7 cycles against a limit of 8, because the
ECO adds no register between the word buffer read and the packer.

While ``out_ready`` is low, a segment that waits in the output issues its
first 8 words, header first, and no more (all of them when it has fewer): 6 in
the output queue, 1 in the output register and 1 in its skid register. A lane is freed only once its last word
has been issued, or every lane once the segment's last word has been. A
waiting segment therefore keeps every word in the buffers unless it sends 8
words or fewer, and the segment coded behind it fills a lane at the flush that
brings the two segments' words in that lane to 249.

Hardware
--------

The base revision provides for the ECO. The truncation field of each segment
record is loaded with 0, which synthesis folds, so the base has no flops for
it; each lane's buffer write enable is one gate inside the packer loop
(``flush_enable``), and the full flag of every lane already exists for the
stall. The ECO adds a live truncation plane of 4 bits, in which 0 means that no
plane is stopped, and the 8 record field flops, 12 flops in all, and changes
these units:

==================  ===============================================================
Unit                Change
==================  ===============================================================
``lane_packer``     ``flush_enable`` is gated by the lane's stop, so no word of a
                    stopped plane reaches the buffer
``plane_lane``      a stopped lane adds no more group lengths to its bit count and
                    reports the count rounded down to whole words in ``seg_bits``
``stream_concat``   each record's truncation field becomes a 4-bit register
                    that loads the live plane at ``seg_done``, with the header
                    gates that read it
top                 the live plane is raised from the full flags and cleared at
                    ``seg_done``, and the buffer-full stall is tied off
==================  ===============================================================

The 4 cycles from the filling flush to the first stopped group are the flush
register, the buffer write register and its pointer, the full register and the
live plane. The live plane is not raised in the cycle of a segment's last
group or between segments, because a stop that began after the last group
would drop a word that the record still counts. The live plane is cleared 2
cycles after the segment's last group, when the next segment's first two
groups may already be in the packers. Those groups cannot flush, because the
first three groups of a segment hold at most 56 bits, but their bit counts
must be kept.

The ECO is made on the routed base database, with the clock tree, power grid,
macros and every cell outside the change frozen. It may add, remove, resize or
move at most 400 cells, and its new flops join existing clock leaves and scan
chains.

Verification
------------

The reference model takes the revision as a switch (``revision="eco"``, and
``--revision eco`` on ``model/plane_words.py`` and ``model/generate_cases.py``).
It codes the ECO bench cases, whose names begin with ``eco_``, as the
testbench must run them. The testbench holds ``out_ready`` low from reset and
again from each word with ``out_last``, until the segment coded meanwhile is
complete, and then sends the waiting segment at the full rate. A hold of 1,000
cycles from the waiting segment's first word is enough, because a segment is
coded within about 530 cycles of taking its record. Every segment is then
coded while the one before it waits in the output, and the fills fall at known
slots. ``BUDGET`` is the same for every segment of a case, so the cycle in
which it is written does not matter.

=====================  ===================================================================
Case                   What it covers
=====================  ===================================================================
``eco_rebuild``        plane 3 fills in a segment sent whole and plane 9 in one that the
                       ceiling also cuts, and the decoder rebuilds both
``eco_consecutive``    plane 3 fills in four segments in a row
``eco_waiting``        a truncated segment waits in the second record (review item R3),
                       and the segment coded meanwhile reaches 244 words of plane 3 and
                       must start clean
``eco_budget``         planes 14 and 3 fill under a budget of 250 words, which cuts a
                       plane after the stopped ones
``eco_late``           fills at slots 507 and 508, the last that stops a group and the
                       first that cannot
``eco_freed``          segments of 8 words, so every waiting segment is freed whole
``eco_kept``           segments of 9 words, so a waiting segment keeps its words
=====================  ===================================================================

The model tests decode every ECO case and check it against its input, and
they check that moving the stop delay, the fill level or the 8 waiting words
by one changes at least one case. The base cases ``random``, ``zero``,
``gaps``, ``budget``, ``dark`` and ``refine`` cannot fill a buffer whatever the
output does, because two segments' words stay below 249 in every lane, so the
ECO revision must send their streams unchanged. The ``workload`` run fills no
buffer either, since the base revision runs it without a stall. ``dense``,
``full`` and the bench's ``plane_fill`` fill buffers, so in the ECO revision
the bench holds ``out_ready`` as for the ``eco_`` cases, and the model codes
their ECO streams for that output. The bench runs every base run in the ECO
revision too, with the ``eco_`` cases carried by the runs that hold the output;
the bench's description lists how (``tb/README.rst``, section Revisions).
