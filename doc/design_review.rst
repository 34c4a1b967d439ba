.. ======================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ======================================================================

=============================
Sneezeweed-EQ Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below was fixed in the plan
or the specification, and each names the test or run that covers it. The
status column gives the state of that cover at the commit of this file.

.. table:: Review findings

   ====  ==========================================  ========  ==========================================  ==========================================  ===========
   No.   Failing case                                Severity  Fix                                         Cover                                       Status
   ====  ==========================================  ========  ==========================================  ==========================================  ===========
   DR-1  A 64-word ring written every cycle meets    high      Delays 1 to 63 are read from the memory,     Testbench run ``test=deskew``: markers 0,    run
         its own write at one of 64 delay settings,           delay 0 comes from the write-data register   1, 62, 63, 64 ahead and 1 after, overrides
         so a marker 63 ahead of ``smp_sync`` reads           through a bypass of equal latency. The       0 and 63, every deskewed word and the
         an undefined word                                    two-port model returns X on a collision      status bits. Assertion in
                                                                                                           ``sram_2p_64x64`` that read and write
                                                                                                           addresses never match
   DR-2  Exchange hold across the abutment had no     high      Exchange outputs hold 60 ps past the mean    Port budget ``output_ns`` minimum of         open
         budget, so a word could land a cycle early           clock arrival at both levels                 -60 ps at both levels. Flat timing of two
         at FF                                                                                             abutted copies at SS and FF. Testbench
                                                                                                           ring run checks the two-cycle landing
   DR-3  A reset asserted asynchronously into         high      Both edges of each reset are synchronized.   Testbench reset runs: each reset alone in    run
         synchronous logic is seen on different               Each snapshot clears the completion word     traffic, during a snapshot and during an
         edges, so a snapshot can overwrite another           first and writes it last, and a restart      AXI write, then an access in the first
         tile's words                                         refuses a store without it                   cycle after the reset
   DR-4  The tile's left and right exchange groups    medium    Tile clock pin at the middle of the bottom   Clock report per corner at both levels       open
         were not budgeted, so the macro's edge               edge, symmetric branch pair within 10 ps,
         registers could differ by 50 ps                      columns 0 and 7 within 15 ps
   DR-5  ``aclk`` phase at the boundary was taken     medium    ``aclk`` arrives 0 to 100 ps after ``clk``,  Sign-off timing in ``func`` at SS and FF     open
         to track ``clk``, hiding a 42 ps hold miss           given as a source latency range in the
         at FF                                                constraints
   DR-6  A snapshot held the phase loop open for      medium    A snapshot holds only the tap updates, and   Testbench snapshot run under frequency       run
         16 cycles, so 16QAM could relock 90                  phase and frequency are captured in the      offset with repeated snapshots
         degrees away                                         first held cycle
   DR-7  After a reset of one domain the register     medium    Reads return the shadow. The register file   Testbench reset runs read back every         run
         file and the active settings disagree, so            loads from the shadows after an ``aclk``     setting, write one field, apply and check
         a later apply loads defaults                         reset, and the shadows from the register     the others
                                                              file after a ``clk`` reset
   DR-8  The insertion budget missed the H-tree and   medium    LVT clock cells, trunk and H-tree on M6 and  First clock tree report of insertion by      open
         the tile tree, about 635 ps against 650              M7 at double width and spacing, budget by    segment at SS, TT and FF
                                                              segment
   DR-9  Outline arithmetic and the two-port          low       Channels of 8 um give 576 um by 195 um. The  Floorplan check of die size and              run
         Liberty view were wrong                              kit's typical-only views are used with a     utilization
                                                              10% derate
   ====  ==========================================  ========  ==========================================  ==========================================  ===========

2. Second Review
================

A second reading of the plan found three more cases. They are kept in the
same form.

.. table:: Second review findings

   ====  ==========================================  ========  ==========================================  ==========================================  ===========
   No.   Failing case                                Severity  Fix                                         Cover                                       Status
   ====  ==========================================  ========  ==========================================  ==========================================  ===========
   R2-1  The top's drop check sees the SRAMs and      high      The top's drop analysis counts each tile     Whole sign-off run of the top, ``ir``        open
         the top's own cells but not the sixteen              instance at the power of its own run, on     check, with each tile's power shown in the
         tiles, so 320 mW could flow through the              its M5 supply pins                           report
         top's grid unchecked
   R2-2  A reset of one domain during an AXI access   high      An access cut off or blocked by ``rst_n``    Testbench reset runs: ``rst_n`` during a     run
         hangs the bus, or returns the answer of an           ends with SLVERR once that reset ends.       store read, ``s_axi_aresetn`` while a
         older read to a new address                          After an ``s_axi_aresetn`` reset the READY   ``clk`` request is outstanding, then a
                                                              outputs stay low until an outstanding        read in the first cycle after the reset
                                                              ``clk`` request has finished
   R2-3  A warm restart long after its snapshot can   medium    A warm restart puts each tile into Acquire,  Testbench restart run checks that           run
         lock a carrier 90 degrees off, because               so it trains on the PRBS preamble from the   ``sym_valid`` falls, rises only after the
         decision-directed 16QAM and QPSK look the            next marker and ``sym_valid`` stays low      next marker and the training length, and
         same after a quarter turn                            until training ends                          that decisions are right afterwards
   ====  ==========================================  ========  ==========================================  ==========================================  ===========
