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

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 26 7 26 26 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - DR-1
     - A 64-word ring written every cycle meets its own write at one of the 64 delay settings, so a marker 63 cycles ahead of ``smp_sync`` reads an undefined word.
     - high
     - Delays 1 to 63 are read from the memory and a delay of 0 comes from the write-data register through a bypass of equal latency. The two-port model returns X on a collision.
     - Testbench deskew runs with markers 0, 1, 62, 63 and 64 ahead and 1 after, and overrides of 0 and 63, checking every deskewed word and the status bits. An assertion in ``sram_2p_64x64`` that read and write addresses never match.
     - run
   * - DR-2
     - The exchange hold across the abutment had no budget, so a word could land one cycle early at FF.
     - high
     - Exchange outputs hold 60 ps past the mean clock arrival at both levels.
     - Output budget minimum of -60 ps at both levels. Flat timing of two abutted copies at SS and FF. The testbench ring run checks the two-cycle landing at both macro edges.
     - run: flat timing of two abutted copies, setup +99.0 ps at SS and hold +120.1 ps at FF (top-11), and the ring run
   * - DR-3
     - A reset asserted asynchronously into synchronous logic is seen on different edges, so a snapshot can overwrite another tile's words.
     - high
     - Both edges of each reset are synchronized. Each snapshot clears the completion word first and writes it last, and a restart refuses a store without it.
     - Testbench reset runs: each reset alone in traffic, during a snapshot and during an AXI write, then an access in the first cycle after the reset ends.
     - run
   * - DR-4
     - The tile's left and right exchange groups were not budgeted, so the macro's edge registers could differ by 50 ps.
     - medium
     - Tile clock pin at the middle of the bottom edge, exchange groups on a symmetric branch pair within 10 ps, columns 0 and 7 within 15 ps.
     - Clock report at SS, TT and FF at both levels.
     - run: tile left against right 0.9 ps at SS, TT and FF (tile-8), columns 0 and 7 within 0.7 ps at SS, and the macro's left- against right-edge exchange registers 3.5 ps apart at SS in flat timing (top-11)
   * - DR-5
     - ``aclk`` was taken to track ``clk`` at the boundary, which hides a 42 ps hold miss at FF.
     - medium
     - ``aclk`` arrives 0 to 100 ps after ``clk``, given as a source latency range in the constraints.
     - Sign-off timing in ``func`` at SS and FF, with the worst paths between the clocks at both ends of the range.
     - run: with aclk fixed at 0 ps the worst clk to aclk setup is +0.7 ps at SS, and at 100 ps the worst aclk to clk setup is +2.9 ps, with hold met at both ends at every corner in flat timing (top-11); sign-off timing, which takes the middle of the range and 50 ps of uncertainty, passes
   * - DR-6
     - A snapshot held the phase loop open for 16 cycles, so 16QAM could relock 90 degrees away.
     - medium
     - A snapshot holds only the tap updates, and phase and frequency are captured in the first held cycle.
     - Testbench snapshot run under frequency offset with repeated snapshots.
     - run
   * - DR-7
     - After a reset of one domain the register file and the active settings disagree, so a later apply loads defaults.
     - medium
     - Reads return the shadow. The register file loads from the shadows after an ``aclk`` reset, and the shadows from the register file after a ``clk`` reset.
     - Testbench reset runs read back every setting, write one field, apply and check the others.
     - run
   * - DR-8
     - The insertion budget missed the H-tree and the tile tree, about 635 ps against 650 ps.
     - medium
     - LVT clock cells, trunk and H-tree on M6 and M7 at double width and spacing, and a budget by segment.
     - First clock tree's report of insertion by segment at SS, TT and FF.
     - run: 442 ps at SS against 650 ps (top-4), by segment in the plan
   * - DR-9
     - The outline arithmetic and the two-port memory's Liberty view were wrong.
     - low
     - Channels of 8.208 um between tiles of 60.48 um give an outline of 549.504 um by 188.190 um (103,411 um2, 2.92:1) as built. The kit's typical-only views are used with a 10% derate.
     - Floorplan check of die size and utilization.
     - run

2. Second Review
================

A second reading of the plan found three more cases. They are kept in the
same form.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 6 26 7 26 26 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R2-1
     - The top's drop check sees the memories and the top's own cells but not the sixteen tiles, so 320 mW could flow through the top's grid unchecked.
     - high
     - The top's drop analysis counts each tile instance at the power of its own run, on its M5 supply pins.
     - Whole sign-off run of the top, ``ir`` check, with each tile's power in the report.
     - run: the tiles count at 10.09 mW each and the drop reads 1.07% on VDD and 1.05% on VSS against 2.0% (top-sign-6, and again in top-sign-11), with the mesh and memory straps of plan section 9
   * - R2-2
     - A reset of one domain during an AXI access hangs the bus, or returns the answer of an older read for a new address.
     - high
     - An access cut off or blocked by ``rst_n`` ends with SLVERR once that reset ends. After an ``s_axi_aresetn`` reset the READY outputs stay low until an outstanding ``clk`` request has finished.
     - Testbench reset runs: ``rst_n`` during a store read, ``s_axi_aresetn`` while a ``clk`` request is outstanding, then a read in the first cycle after the reset.
     - run
   * - R2-3
     - A warm restart long after its snapshot can lock a carrier 90 degrees off, because decision-directed QPSK and 16QAM look the same after a quarter turn.
     - medium
     - A warm restart puts each tile into Acquire, so it trains on the PRBS preamble from the next marker, and ``sym_valid`` stays low until training ends.
     - Testbench restart run checks that ``sym_valid`` falls and rises only after the next marker and the training length, and that decisions are right afterwards.
     - run

3. Closure Changes
==================

One change made during timing closure touches the plan's port timing.
It is kept in the same form.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 6 26 7 26 26 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - C-1
     - Port budgets count from the mean clock arrival through the register nearest that mean, which each timing session picked anew. Sign-off, the flow's repair session and flat timing took different registers, with different common clock paths to a tile, and read one exchange output 17 ps apart among the flow's own timers.
     - medium
     - Each level names the register nearest the mean at each corner, found on sign-off's parasitics, for reports, views, flat timing, the hand-off SDCs and sign-off, and one register for all corners for the layout stages. The hand-off SDCs are written per mode and corner.
     - ``make check-reference`` on sign-off's parasitics, with its bad-input run. Sign-off's ``sdc`` check, which reads the budgets against its own mean.
     - run: every named register within 0.2 ps of the mean at its corner and sign-off's sdc check passing (top-19); sign-off still reads the exchange outputs 25 to 45 ps better than the flow, which its timer captures at the late arrival of the reference register

4. Changes after Release 1.0
============================

Two changes after RTL freeze reached the design, each as an ECO on the
routed tile of release 1.0, and one reached the macro's sign-off
configuration. They are kept in the same form.

.. list-table:: Findings after release 1.0
   :header-rows: 1
   :widths: 6 26 7 26 26 9

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - E-1
     - A constant carrier frequency offset leaves every tile with a mean settled phase error of -5.5 to -6.5 phase steps (bench run ``phase_error`` on case ``cfo``, offsets 0 to 3.7 steps per symbol). The frequency step ``rnd(pd, mu_freq)`` drops its fraction and rounds the detector's ties, which fall on a grid of 32, always up, so the frequency term settles off the offset and the phase term carries the rest with a standing error. Keeping only the fraction of ``f`` in the phase, as first planned, leaves the same error in the model.
     - medium
     - Release 1.1 keeps both fractions in accumulators of their own, a phase fraction of ``f`` and a frequency fraction of the step, and adds their carries one symbol later in place of 1.0's rounding bits (specification, section 3.5). The long sums keep their length, so the phase loop keeps its 6 cycles and its timing.
     - Model test and bench run ``phase_error`` with the bar of section 3.10 (mean within one phase step on every tile), which fail on release 1.0 (``make eco-fault``) and pass on 1.1. Equivalence of the edited tile with a synthesis of the 1.1 RTL.
     - run: every tile's mean within 0.07 steps on 1.1 (``phase-error-2``)
   * - E-2
     - Under a constant carrier frequency offset at ``mu_freq`` 15, release 1.1 settles -42.8 to +25.5 phase steps off in QPSK and -20.8 to +18.9 in 16QAM (bench runs ``phase_error`` on cases ``settle_qpsk_high`` and ``settle_qam16_high``). Its 6-bit frequency fraction rounds the step half up at 1/4096 step, which is exact only up to ``mu_freq`` 10 (16QAM) or 11 (QPSK), and case ``cfo`` judged ``mu_freq`` 8 alone.
     - high
     - Release 1.2 widens the frequency fraction to 11 bits, which holds ``pd / 2**mu_freq`` exactly at every ``mu_freq`` of the field, so the rounding bit goes (specification, section 3.5). The loop keeps its 6 cycles.
     - Model test and bench runs ``phase_error`` at the lowest ``mu_freq`` at which the loop settles and at 15, in both formats, which fail on release 1.1 (``make eco-fault-1-1``) and pass on 1.2. Equivalence of the edited tile with a synthesis of the 1.2 RTL.
     - run: every tile's mean within 0.47 steps in all five cases on 1.2 (``phase-error-4``)
   * - E-3
     - The macro's sign-off counted each tile at 10.09 mW, the power of run ``tile-7``, in both releases, while the tile drew 10.14 mW in 1.0 and 10.36 mW in 1.1, so the macro's power and drop read about 4 mW low.
     - low
     - The macro's configurations no longer set the tile's power, so sign-off takes it from the tile run that each names as its report.
     - Macro sign-off's power and drop checks of release 1.2.
     - run: 278.1 mW, drop 1.08% on VDD and 1.06% on VSS against 2.0%, each tile at the 10.43 mW of its own run (``top-sign-eco-4``)
   * - E-4
     - The ECO's router put a new M5 wire into the tile's 2 um band, 24 nm beside the macro's M5 wire of ``net2221`` over ``u_tile_x1``, and its last Vt pass gave four input buffers of the band their SLVT twin. The macro was routed against 1.0's abstract, which keeps the band as drawn.
     - medium
     - The ECO stage blocks the band's free M5 tracks for its new wires and keeps every band cell's Vt; the wires of 1.0's short setup paths and clock nets stay fixed, and the exchange output registers take SLVT for the flat paths to the macro's outputs.
     - Abstract band check (``make eco-abstract``) with its bad input, in every ``make signoff``; flat timing.
     - run: no new abstract region on M5 or an implant layer, nearest macro shape 0.456 um; flat setup +5.8 ps at SS (``signoff-clean-9``)
   * - E-5
     - The tile's per-corner port budget registers were named on release 1.0's tile, and the ECO'd tile's mean clock arrival lies 10 ps later at SS and 7 ps at TT, so sign-off's ``sdc`` check failed by 1.76 ps at TT.
     - low
     - The registers are named anew on the ECO'd tile (``make port-reference-eq_tile``); the layout's own register is kept, so the layout and views do not change.
     - Sign-off's ``sdc`` check and ``make check-reference``.
     - run: every register within 0.01 ps of its corner's mean, sdc PASS (``tile-sign-eco-5``, ``signoff-clean-9``)
