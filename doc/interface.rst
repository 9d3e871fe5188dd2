=====================
spiht_enc interface
=====================

This page gives what you see at the ports and registers of ``spiht_enc``.
The coding, the stream format and the flow control behind the ports are in the
specification.

Ports
=====

Every output is driven by a flip-flop, through at most the reset gate of a
handshake output. Every input that switches goes only to flip-flops and
clock-gate enables, never through logic to an output. The ready inputs of the
output link and of the B and R channels decide in the same cycle whether a word
was taken, as the hold rule below requires.

================  ====  =====  =====  ============================================================
Port              Dir   Width  Clock  Function
================  ====  =====  =====  ============================================================
``clk``           in    1             core clock, 1.0 GHz
``aclk``          in    1             AXI4-Lite clock, 500 MHz, rising edges aligned with every
                                      other ``clk`` rising edge
``rst_n``         in    1             ``clk`` domain reset, active low, asynchronous at the pin
``aresetn``       in    1             ``aclk`` domain reset, active low, asynchronous at the pin
``in_data``       in    128    clk    8 coefficients, column ``8w + i`` in bits ``16i + 15`` to
                                      ``16i``
``in_valid``      in    1      clk    ``in_data`` holds a word
``in_ready``      out   1      clk    the block takes the word in a cycle where both are high
``out_data``      out   64     clk    stream word
``out_valid``     out   1      clk    ``out_data`` holds a word
``out_last``      out   1      clk    the word is the last of its segment
``out_ready``     in    1      clk    the framer takes the word in a cycle where both are high
``axi_awaddr``    in    12     aclk   write address
``axi_awvalid``   in    1      aclk   write address valid
``axi_awready``   out   1      aclk   write address taken
``axi_wdata``     in    32     aclk   write data
``axi_wstrb``     in    4      aclk   byte strobes of ``axi_wdata``
``axi_wvalid``    in    1      aclk   write data valid
``axi_wready``    out   1      aclk   write data taken
``axi_bresp``     out   2      aclk   write response, OKAY (0) or SLVERR (2)
``axi_bvalid``    out   1      aclk   write response valid
``axi_bready``    in    1      aclk   write response taken
``axi_araddr``    in    12     aclk   read address
``axi_arvalid``   in    1      aclk   read address valid
``axi_arready``   out   1      aclk   read address taken
``axi_rdata``     out   32     aclk   read data
``axi_rresp``     out   2      aclk   read response, OKAY (0) or SLVERR (2)
``axi_rvalid``    out   1      aclk   read data valid
``axi_rready``    in    1      aclk   read data taken
``scan_en``       in    1             scan shift enable, 0 in functional mode
``scan_in``       in    8             scan chain inputs
``scan_out``      out   8             scan chain outputs
================  ====  =====  =====  ============================================================

Input link
----------

A word is taken in every cycle where ``in_valid`` and ``in_ready`` are both
high. The source may change ``in_data`` or lower ``in_valid`` while
``in_ready`` is low, and nothing is taken then. Words form segments of 512 in
the order given in the specification, counted from reset. ``in_ready`` falls
when both bank pairs are busy and rises after the sequencer releases one, in
unit 62 of the segment in it. It is also low while the ``clk`` domain is in
reset, and in the base revision it also falls when a plane buffer is full.
``in_ready`` is registered, so up to 2 words more are taken after the writer
stops, and they are kept.

Output link
-----------

Once ``out_valid`` is high, it, ``out_data`` and ``out_last`` hold until a
cycle where ``out_ready`` is high, unless ``rst_n`` asserts. The framer may
hold ``out_ready`` low for any time. The block then stops the input as the
specification describes, and loses no data. Each segment is a header and its planes, and ``out_last`` marks its
final word.

Registers
=========

The slave decodes ``axi_awaddr`` and ``axi_araddr`` bits 11 to 2. Bits 1 and 0
are ignored.

=======  ===========  ====  ===========  ==============================================================
Offset   Name         Type  Reset        Fields
=======  ===========  ====  ===========  ==============================================================
0x000    ``ID``       RO    0x53504854   block identifier
0x004    ``PARAMS``   RO    see fields   3:0 ``LANES`` (14), 7:4 lowest coded plane (1), 11:8 header
                                         words (5), 27:16 budget ceiling in bytes (2,560)
0x008    ``BUDGET``   RW    2,560        11:0 segment budget in bytes, header included
0x00C    ``STATUS``   RO    0            15:0 segments received, 31:16 segments sent, each counted
                                         modulo 65,536 since the ``clk`` domain's reset
=======  ===========  ====  ===========  ==============================================================

A write to ``BUDGET`` merges ``axi_wdata`` into the register under
``axi_wstrb``, then clamps bits 11 to 0 to the range 40 to 2,560 (the header of
5 words to the ceiling). Bits 31 to 12 of the written value are ignored and
read 0, so a write of 0x1000 gives 40. The response is OKAY.

A write to a read-only register is ignored with an OKAY response. A read or
write at any other offset returns SLVERR, and a read there returns 0.

A segment counts as received when its last word is taken, and as sent when
its last word leaves on the output link. A ``STATUS`` read counts every segment
received or sent 2 or more ``clk`` cycles before the edge at which its read
address is taken, and no later one.

Transfers
---------

The slave registers every request input before decoding it, so while idle it
offers ``axi_awready``, ``axi_wready`` and ``axi_arready`` at most every other
cycle. The B response can be taken at the second rising ``aclk`` edge after
the edge at which the write completes, and the R response at the second after
the edge at which the read address is taken. The slave takes one write
and one read at a time. A write completes once both
its address and its data have been taken, in either order or together.
``axi_awready`` and ``axi_wready`` stay low from then until the B response has
been taken. ``axi_arready`` stays low from a read's address until its R
response has been taken.

Requests that meet
==================

=========================================  =================================================================
Case                                       Outcome
=========================================  =================================================================
A read whose address is taken at the edge  the read returns the value from before the write
at which a write of the same register
completes
AW and W arrive in different cycles        the first is held, and the write takes place when the other
                                           arrives
``BUDGET`` written while a segment is      the segment keeps the budget its header was formed with; the new
sent                                       value applies from the next header formed after the write
``BUDGET`` written while a segment is      the segment takes the value that ``BUDGET`` holds when its header
coded                                      starts, after its last group is packed and the previous segment's
                                           last word has been read; at the ports, a write that completes
                                           before the segment's last input word is taken applies to it, and
                                           one that completes after its first header word is offered does not
``rst_n`` asserts during an input or       a transfer taken before the synchronized reset stands, every later
output transfer                            one is dropped; the framer may see a segment without
                                           ``out_last`` and must discard it
``aresetn`` asserts during an AXI          the transaction is dropped and no response follows; ``BUDGET``
transaction                                returns to 2,560
Access in the first cycle after a reset    taken normally: a word offered at once is first taken at the
ends                                       fourth rising ``clk`` edge after ``rst_n`` rises, and an AXI
                                           request at the third rising ``aclk`` edge after ``aresetn`` rises
=========================================  =================================================================

ECO revision
============

The ECO revision ``spiht_enc_eco`` has the same ports, clocks, timing and
registers as the base revision, and ``ID`` and ``PARAMS`` read the same values.
You see two differences at the ports:

* ``in_ready`` never falls for a full plane buffer. It falls only when both
  bank pairs are busy, and rises after the sequencer releases one, in unit 62
  of the segment in it; it is also low while the ``clk`` domain is in reset.
  It is registered, so up to 2 words more are taken after the writer stops,
  and they are kept.
* A segment in which a plane buffer filled before the flush of slot 508 is
  sent truncated, and its header gives the truncation plane.

Note that holding ``out_ready`` low can cost data in the ECO revision. The
segment that waits for the output keeps its words in the plane buffers, and
the segment coded behind it is truncated if the two segments' words in one
lane reach 249 before the flush of its slot 508. A segment in which no buffer fills is sent exactly as in the
base revision.

The header fields that differ are these (the whole header is given under
Stream format in the specification):

========  ========  ====================  ===================================================
Word      Bits      Base revision         ECO revision
========  ========  ====================  ===================================================
0         7:4       0                     truncation plane ``t``, the highest plane whose
                                          buffer filled before the flush of slot 508, or 0
                                          when none filled before it
0         31:16     bytes emitted         bytes emitted, counted on the truncated stream
1 to 4    lengths   coded length of       coded length for planes above ``t``, and for plane
                    each plane            ``t`` and below the bits written, a multiple of 64
========  ========  ====================  ===================================================

``t`` lies between the lowest coded plane (1) and the segment's top plane
``n``, so 0 never names a plane. A decoder for the ECO revision treats planes
``t`` down to 1 as cut after their lengths, and applies the rule for a partial
plane of the specification to each of them.
