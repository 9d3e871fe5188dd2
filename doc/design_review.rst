=============
Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
followed later. Every finding below held for the plan and has a fix. The last
column names the test or run that shows it, or says what is still open.

First round
===========

=====  ========  ==========================================  ==========================================  ==========================================
Item   Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
R1     high      Dense strip at a 512-word budget: flushes   BUDGET saturates at a ceiling derived from  bench runs workload (dense, at the
                 take up to 28.5% of a lane's port, so       the worst flush rate, 2,560 bytes           ceiling, 8.000 coefficients per cycle
                 sending a segment outlasts the next one                                                 against the goal of 8.0) and random
                 and the input falls to 6.8 coefficients a
                 cycle
R2     high      out_ready low for 2,000 cycles on all-zero  two segment records; the sequencer starts   bench runs zero_stall and dense_stall
                 data: many segments fit in the buffers,     a segment only with a free record, so the
                 but a third finished segment has no record  input stalls; the integration notes say
                                                             that the framer may wait
R3     medium    ECO revision: a constant header field is    the ECO gives each record a 4-bit           bench case ``eco_waiting`` in the ECO
                 folded away, and a plane recorded at the    truncation register loaded from the live    revision
                 end of one segment is lost when the header  plane; in the base the field is 0 and
                 goes out later                              synthesis folds it
R4     medium    aresetn alone with a plain synchronizer:    the synchronized reset gates every          bench runs reset_core and reset_bus, with
                 ready outputs stay high for three edges     handshake output after its port flop; a     an access in the first cycle after each
                 and the B response is lost                  transfer pending at reset is dropped        reset
R5     medium    Latency counted from the bank read reaches  counted from the word-buffer read, where a  make check-latency: 7 cycles for every
                 about 62 cycles, because shared words are   stall acts; 7 cycles against a limit of 8   lane and slot on the workload and full
                 held                                                                                    cases
R6     medium    0x6000 and 0x5000 at plane 13: the lanes    the broadcast carries magnitude bits; lane  bench run refine and the model test of the
                 would see equal leading-one planes and      j takes bit 14 - j                          refinement bits
                 lose the refinement bit
R7     medium    Dark strip (top plane 9): lanes above it    the maxima builder finds n; lanes above it  bench run dark and the model tests that
                 would code zeros                            write nothing; the header carries it        compare every plane's bit count with a
                                                                                                         list-based SPIHT coder
R8     medium    13 or 14 lanes overfill a column of plane   at most four plane buffers a column; the    make check-stacks-selftest, on copies of
                 buffers; 10 lanes give a core shorter than  floorplan script derives the stacks and     run 7's floorplan: the floorplan script
                 a bank stack                                stops when they don't fit                   stops on a core with room for three plane
                                                                                                         buffers a column and on 17 lanes
                                                                                                         (FLW-0905), and on a core shorter than a
                                                                                                         bank (FLW-0903). The CI floorplan check
                                                                                                         was seen to fail on a rotated memory
R9     medium    The cell setting of 96,000 admits three     none needed: the setting is a ceiling; the  run 2 of the runs table: 46,213 cells at
                 times the planned size                      size is met by choosing LANES               14 lanes
R10    medium    A minimum-width M7 line carrying a strip's  M7 serves only as short feeds from the M8   run 9's IR check reads 0.95% (VDD) and
                 current between M8 feeds drops about 36 mV  crossings; wide M5 and M6 straps spread     1.01% (VSS), with an M7 strap pair every
                                                             the current                                 12 tracks and macro M6 straps at 2.7 um
                                                                                                         (run 7: 3.47% and 4.06%)
=====  ========  ==========================================  ==========================================  ==========================================

Second round
============

=====  ========  ==========================================  ==========================================  ==========================================
Item   Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==========================================
S1     high      A reset that asserts asynchronously and     both resets pass two plain flops for        bench runs reset_core and reset_bus; the
                 gates out_valid after the port flop can     assertion and release, and only their       placed timing report times the
                 change it inside the framer's setup         output resets logic and gates ports, so     synchronized resets' paths
                 window; aresetn can make configuration      every such path is timed
                 flops metastable
S2     medium    clk and aclk arrive on separate pins; 5%    20 ps of pin skew added to setup and hold   the constraints of both modes and the
                 OCV on 100 ps of outside distribution       uncertainty between the two clocks, and     integration notes; chain 7 changes
                 already exceeds the 8 ps hold allowance     the limit stated for the chip team, and a   clock through a lockup latch, and make
                                                             lockup latch where chain 7 changes clock    check-scan shifts it
S3     medium    ECO truncation: plane 10 loses a            a plane stops decoding at the first item    model test of a decoder round trip with
                 coefficient's significance while plane 9    whose bits are missing, and a lower plane   staggered plane endings
                 keeps its refinement bit, which a decoder   never uses a coefficient or set cut above
                 misreads
S4     medium    Extraction sees the reserved M7 tracks      no signal routes on M7, so no block wire    make check-m7 finds no signal or clock
                 empty, while the top's buses switch there   runs beside a reserved track                wire, via or pin on M7 in runs 7 and 9
                 beside every M7 signal                                                                  (run 11's database). With the top's wires
                                                                                                         drawn on every reserved track of it,
                                                                                                         setup at SS in func loses 3.4 ps (+5.4 to
                                                                                                         +2.0 ps), hold moves by +0.3 to +0.6 ps,
                                                                                                         and no endpoint fails (record
                                                                                                         r12_eco.rst; run 7's in r08_m7_tracks.rst)
=====  ========  ==========================================  ==========================================  ==========================================
