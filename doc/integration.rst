.. ======================================================================
.. integration.rst
.. Notes for placing the macro on the chip
.. ======================================================================

===================================
Sneezeweed-EQ Integration Notes
===================================

``eq_top`` is an ASAP7 macro that holds sixteen hardened tiles ``eq_tile``
(``u_tile_x0`` to ``u_tile_x7`` and ``u_tile_y0`` to ``u_tile_y7``), eight
``fakeregfile_64x64`` memories and one ``fakeram_256x64`` memory. It runs
on ``clk`` (714 ps) and ``aclk`` (1,428 ps). The chip places four copies in
a row, abutted on their short edges, and copy ``n`` serves carriers ``8n``
to ``8n+7``.

The notes describe release 1.0, and section 8.1 what release 1.1
changes. Release 1.1 keeps the macro's layout, pins, abstract and
constraints, so every figure of sections 1 to 7 stands for it unless
section 8.1 gives another. Release 1.0's layout is tile run ``tile-13`` and
macro run ``top-19``, built from commit ``fea96b4`` and rebuilt by the
clean ``make signoff`` run ``signoff-clean-3`` of commit ``e1ef8a5``,
with every recorded figure equal. The hand-off views were written from
that run's databases (hand-off ``handoff-2``), and its release runs are
``tile-release-15`` and ``top-release-1``. Each figure names the run that
read it, ``top-19`` for the flow's reports, flat timing and the views'
checks and ``top19-timing`` for sign-off timing. Power and drop come from
the whole sign-off runs ``tile-sign-13`` and ``top-sign-19`` of the same
layouts, which ``tile-sign-13b`` and ``top-sign-19b`` of the release
build read again with every figure equal. Figures marked (estimate) rest on the memories' typical-only
Liberty views.

1. Placement and Abutment
=========================

The outline is given below. Every copy is placed R0, one macro width after
the other, so the row of four copies measures 2,198.016 um by 188.190 um.

.. table:: Macro outline (top-19)

   ===================  =====================
   Item                 Value
   ===================  =====================
   Width                549.504 um
   Height               188.190 um
   Area                 103,411 um2
   Copy pitch           549.504 um
   Column pitch         68.688 um
   Tile                 60.48 um square
   ===================  =====================

The macro leaves half a tile channel at its left and right edges, so the
tile columns of abutted copies keep the 68.688 um pitch across the
abutment. The exchange pins lie on M4 on the left and right edges, 78.0 um
to 157.1 um above the bottom edge. ``xr_dout[i]`` of the left copy lies at
the same offset and layer as ``xl_din[i]`` of the right copy, and
``xr_din[i]`` as ``xl_dout[i]``, so the exchange of abutted copies needs
no wiring. The hand-off's pin check finds all 112 pairs at identical
offsets. The pairs only match between a right edge and a left edge, which
is why no copy may be mirrored.

Every other signal pin lies on M5. Clocks, resets, AXI4-Lite, test ports
and samples are on the bottom edge, with ``clk`` and ``aclk`` at 22.572 um
and 22.716 um from the lower-left corner, and the symbols are on the top
edge. The pin plan of the hand-off gives each pin's layer and position.

The macro routes its signals on M1 to M7 and uses M8 and M9 only for its
power mesh, which the chip feeds through its bumps (section 7). The LEF
carries obstructions on every layer from M1 to M9 inside the outline. The
chip must keep its own cells and routing out of the outline on all layers
and reach the pins from outside.

The chip ties low the open exchange inputs of the outer copies,
``xl_din[55:0]`` of copy 0 and ``xr_din[55:0]`` of copy 3. The carriers at
the ends of the band then receive zeros from their missing neighbours, as
*Sneezeweed-EQ Equalizer Specification*, section 4.1, requires.

2. Clocks
=========

``clk`` and ``aclk`` enter on the bottom edge at the lower-left corner.
``aclk`` must be the chip's divide-by-two of the same source, and each
``aclk`` edge must arrive 0 to 100 ps after the coincident ``clk`` edge at
the pins of the same copy, at every corner. Paths between the clocks are
timed as synchronous paths of one ``clk`` period. The SDC gives ``aclk``
the middle of the range as a 50 ps source latency and adds the other 50 ps
to the uncertainty between the clocks.

Flat timing of both levels with ``aclk`` fixed at each end of the range
gives the margins below.

.. table:: Paths between the clocks in flat timing, ps (top-19)

   ============================  ==============  ==============
   Path and check                aclk at 0 ps    aclk at 100 ps
   ============================  ==============  ==============
   clk to aclk, setup at SS      +5.8            +105.8
   aclk to clk, setup at SS      +111.5          +11.5
   clk to aclk, hold at FF       +112.3          +12.3
   aclk to clk, hold at FF       +38.7           +138.7
   ============================  ==============  ==============

2.1 Insertion
-------------

The clock arrival at each group of clock pins is given below as minimum,
mean and maximum. It is counted from the macro's own clock pin, midway
between the early and the late arrival, and leaves out the source latency
of ``aclk``. ``aclk`` reaches neither the tiles nor the exchange registers.

.. table:: Clock arrival in flat timing, min / mean / max, ps (top-19)

   ========================  =====================  =====================  =====================
   Group                     SS                     TT                     FF
   ========================  =====================  =====================  =====================
   clk, every register       422.2 / 433.3 / 454.3  319.4 / 334.3 / 344.6  254.5 / 277.9 / 286.8
   clk, tile clock pins      299.1 / 304.1 / 310.2  235.7 / 240.2 / 245.7  199.4 / 203.7 / 208.8
   clk, left exchange        428.6 / 433.1 / 437.3  331.5 / 335.7 / 339.6  276.2 / 280.2 / 283.9
   clk, right exchange       428.9 / 435.1 / 439.8  331.2 / 337.2 / 341.6  275.5 / 281.4 / 285.6
   clk, reference register   434.0                  329.1                  274.9
   aclk, every register      438.6 / 441.9 / 446.0  326.4 / 329.9 / 334.2  261.2 / 264.8 / 269.2
   aclk, reference register  441.8                  329.8                  264.8
   ========================  =====================  =====================  =====================

The flat timing summary reads 60.7 ps of skew over every ``clk`` register
at SS against 120 ps, a largest insertion of 492.3 ps at SS against
650 ps, and the left- and right-edge exchange registers of each row within
3.4 ps of each other against 30 ps (top-19).

2.2 Balancing the Copies
------------------------

The chip balances the four copies on the ``clk`` arrival at the ``clk``
reference register, because every ``clk`` port budget counts from that pin
(section 3). The balancing figure is the insertion to that register,
434.0 ps at SS, 329.1 ps at TT and 274.9 ps at FF (top-19).

Flat timing of two abutted copies on one chip clock, with the macro's
uncertainty and on-chip variation on each copy's whole clock path, leaves
the margins below.

.. table:: Exchange between two abutted copies in flat timing, ps (top-19)

   ===========================  ============  ============
   Direction                    Setup at SS   Hold at FF
   ===========================  ============  ============
   Left copy to right copy      +112.1        +124.5
   Right copy to left copy      +99.2         +136.8
   ===========================  ============  ============

When one copy's clock arrives later than its neighbour's, the paths into
it gain that difference on setup and lose it on hold, and the paths back
lose it on setup. Neighbouring copies may therefore differ by at most
99 ps, and each copy must stay within 49 ps of the balancing figure at
every corner. A copy that departs from the figure also moves its other
port budgets against the chip's registers by the same amount.

3. Port Budgets
===============

Every budget counts from the clock pin of one reference register per clock
and corner, the register whose arrival lies nearest the mean over the
macro's registers at that corner. The registers are listed below. They
were found on sign-off's parasitics of ``top-18`` and hold for ``top-19``.

.. table:: Reference registers of the port budgets

   ======  ======  ==============================================================
   Clock   Corner  Clock pin
   ======  ======  ==============================================================
   clk     SS      ``g_column[5].u_deskew.override_address_q[1]$_DFF_P_/CLK``
   clk     TT      ``g_column[2].u_deskew.override_used_delay_q[4]$_DFF_P_/CLK``
   clk     FF      ``u_reset.u_clk_sync.stage1_q$_DFF_P_/CLK``
   aclk    SS      ``u_axi.w_strb_q[1]$_DFFE_PP_/CLK``
   aclk    TT      ``u_axi.w_data_q[21]$_DFFE_PP_/CLK``
   aclk    FF      ``u_axi.w_data_q[8]$_DFFE_PP_/CLK``
   ======  ======  ==============================================================

The functional budgets of each interface are given below with the worst
slack that sign-off timing reads on it (top19-timing). Sign-off times the
tiles by their Liberty views. The pin plan of the hand-off gives the budget
of every pin.

.. table:: Port budgets in functional mode, ps

   ==================  ==============================  =====  ============  ===========  ==========
   Interface           Ports                           Clock  Min / max     Setup at SS  Hold at FF
   ==================  ==============================  =====  ============  ===========  ==========
   Sample inputs       ``smp_data``, ``smp_mark``,     clk    0 / 285       +26.5        +13.4
                       ``smp_sync``
   Symbol outputs      ``sym_soft``, ``sym_valid``,    clk    0 / 320       +145.4       +61.4
                       ``sym_mark``
   Exchange inputs     ``xl_din``, ``xr_din``          clk    0 / 357       +12.1        +13.8
   Exchange outputs    ``xl_dout``, ``xr_dout``        clk    -60 / 357     +36.2        +47.3
   AXI4-Lite inputs    ``s_axi_*``                     aclk   0 / 714       +60.5        +15.8
   AXI4-Lite outputs   ``s_axi_*``                     aclk   0 / 714       +380.3       +59.7
   Test ports          ``scan_*``, ``test_mode``       clk    0 / 357       not timed    not timed
   Resets              ``rst_n``, ``s_axi_aresetn``    own    section 4     +419.3       not timed
   ==================  ==============================  =====  ============  ===========  ==========

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and the scan
data ports are false paths, so the test ports carry a budget but no check.
``scan_in[35]`` and ``scan_out[35]`` take their budget from ``aclk``. In
shift mode every port has a budget of 0 / 3,000 ps against a 10 ns clock,
on ``aclk`` for the AXI4-Lite ports, ``s_axi_aresetn`` and chain 35 and on
``clk`` for the rest.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 10 fF (5 fF on the exchange outputs) in the macro's own timing. The
Liberty views were written without the drivers.

The macro's timing as a whole is summarized below.

.. table:: Worst slack of the macro, ps

   ===========================  ===============  ======================  ==============
   Check                        Setup at SS      Hold at FF              Run
   ===========================  ===============  ======================  ==============
   Sign-off, functional mode    +12.1            +7.8 (estimate)         top19-timing
   Sign-off, shift mode         +6,041.3         +7.8 (estimate)         top19-timing
   Flat, functional mode        +4.2             +10.3 (estimate)        top-19
   Flat, shift mode             +5,995.8         +10.3 (estimate)        top-19
   ===========================  ===============  ======================  ==============

The worst setup path in sign-off runs from ``xr_din[34]`` into
``u_tile_y7``. The worst hold paths of sign-off and flat timing both end
at the write data of a deskew memory. Flat timing reads its worst setup on ``xr_dout[41]``, where its
timer is the more pessimistic (section 9).

4. Resets
=========

``rst_n`` and ``s_axi_aresetn`` are asynchronous and active low. Each enters
a two-stage synchronizer of plain flops in its own domain, which asserts
and releases the reset on clock edges. The constraints of each pin are
given below.

.. table:: Reset pins (sign-off setup from top19-timing)

   =================  ======  ===========================  ================================  ==============
   Pin                Domain  Synchronizer                 Functional mode                   Sign-off setup
   =================  ======  ===========================  ================================  ==============
   ``rst_n``          clk     ``u_reset.u_clk_sync``       0 ps at the clock pin, at most    +419.3 ps at SS
                                                           714 ps to the first stage,
                                                           no hold check
   ``s_axi_aresetn``  aclk    ``u_reset.u_aclk_sync``      as ``rst_n``                      +480.2 ps at SS
   =================  ======  ===========================  ================================  ==============

``rst_n`` must stay low for at least 5 ``clk`` cycles, and
``s_axi_aresetn`` for at least 4 ``aclk`` cycles. The number of clock edges
from a change of each pin to its effect is given in
*Sneezeweed-EQ Interface*, section 6.1. A reset of one domain alone is
allowed at any time, with the outcomes listed in section 6.2 of the same
document. After ``rst_n`` the tiles wait for the next ``smp_sync`` and train
on the PRBS preamble before ``sym_valid`` rises. In ``test_mode`` both
synchronizers are bypassed, and the tester drives both resets on the shift
clock.

5. Samples and Markers
======================

Each carrier's words must arrive with their own ``smp_mark[c]`` 0 to 63
cycles before the chip-wide ``smp_sync``. The chip's preamble must start at
the marked word of every carrier, with the PRBS seed of each tile given in
*Sneezeweed-EQ Equalizer Specification*, section 3.4, and last at least
``TRAIN_LEN`` symbols.

6. Scan
=======

Every register of the macro is scanned except the four synchronizer
stages, 47,751 flops in 36 chains. Chain ``4c + k`` enters ``u_tile_x<c>``
chain ``k``, continues through ``u_tile_y<c>`` chain ``k`` and leaves at
``scan_out[4c + k]``. Chains 32 to 35 hold the top's own registers. The
chains are listed below.

.. table:: Scan chains (tile-13, top-19)

   ==================  =========================================  =====  ======
   Chains              Registers                                  Clock  Length
   ==================  =========================================  =====  ======
   ``4c + k``, k = 0   tile chain ``k`` of ``u_tile_x<c>`` and    clk    1,310
   or 2                ``u_tile_y<c>``, 655 flops each
   ``4c + k``, k = 1   tile chain ``k`` of ``u_tile_x<c>`` and    clk    1,312
   or 3                ``u_tile_y<c>``, 656 flops each
   32                  top registers on ``clk``                   clk    1,852
   33 and 34           top registers on ``clk``                   clk    1,853
   35                  top registers on ``aclk``                  aclk   241
   ==================  =========================================  =====  ======

The scan ports lie on M5 on the bottom edge, 39.3 um to 49.8 um from the
lower-left corner. Two pins set the mode.

.. table:: Modes

   ==========  ===========  =============  ==========================================
   Mode        ``scan_en``  ``test_mode``  Clocks
   ==========  ===========  =============  ==========================================
   ``func``    0            0              ``clk`` 714 ps, ``aclk`` 1,428 ps
   ``shift``   1            1              both 10 ns, ``aclk`` 0 to 100 ps after
                                           ``clk``
   ==========  ===========  =============  ==========================================

``test_mode`` holds every clock gate open and takes both resets past their
synchronizers. Chain 35 shifts on ``aclk``, so no scan path crosses
between the clocks.

7. Power
========

The macro's supply pins are 82 M9 straps per rail, 2.0 um wide at a
6.667 um pitch, over the full height. M8 straps 2.0 um wide at an 8.0 um
pitch run beneath them along x. Both are placed from the chip's bump
pattern, so that every bump lands on a crossing of its own net's M8 and M9
straps. Counted from each copy's lower-left corner, the bumps stand as
given below.

.. table:: Bump positions in each copy

   =====  ==============================  =========================  =====
   Rail   x                               y                          Bumps
   =====  ==============================  =========================  =====
   VDD    15.556 + 40i um, i = 0 to 13    15 + 40j um, j = 0 to 4    70
   VSS    25.556 + 40i um, i = 0 to 13    35 + 40j um, j = 0 to 3    56
   =====  ==============================  =========================  =====

The copy pitch of 549.504 um is not a whole number of 40 um bump pitches,
so a bump grid that runs on across the row meets this pattern in one copy
only. The chip's bump map must repeat the pattern with each copy. A chip
whose bumps fall elsewhere must place them on crossings of their own
net's straps, and the drop figures below then no longer apply. The
analysis feeds each bump at three points 6 um apart along its M9 strap.

The powers used in the drop analysis are given below. They are the
testbench workload's power at TT, each tile counted at the power of its
own whole sign-off run.

.. table:: Power

   ==========================================  =========  ===============
   Item                                        Power      Run
   ==========================================  =========  ===============
   ``eq_tile``                                 10.43 mW   tile-sign-eco-4
   ``eq_top`` with its tiles (estimate)        278.1 mW   top-sign-eco-3
   ==========================================  =========  ===============

Each memory counts at its typical Liberty view's power plus the
specification's estimate of 2.0 mW for a 64x64 and 2.5 mW for a 256x64
memory. Four copies draw 1,110 mW (estimate).

The drop limit of 2.5% per rail is shared as 0.5% inside the tile and 2.0%
in the top, because the drops add. The drop of each level and their sum
are given below. The tile's figures are 0.083% on VDD and 0.080% on VSS.

.. table:: Static drop, % of the supply

   ==================================  =========  =========  ========  ===============
   Level                               VDD        VSS        Limit     Run
   ==================================  =========  =========  ========  ===============
   Tile                                0.08       0.08       0.5       tile-sign-eco-4
   Top, tiles counted (estimate)       1.08       1.06       2.0       top-sign-eco-3
   Together (estimate)                 1.16       1.14       2.5
   ==================================  =========  =========  ========  ===============

The top's worst points are 7.53 mV on VDD at the deskew memory of
column 2 and 7.45 mV on VSS in ``u_tile_x1`` (top-sign-eco-3).

8. Hand-off Views
=================

``make handoff`` writes the views below into ``build/handoff/`` from the
routed build and never runs a layout stage. Those of release 1.0 were
written from the build of ``signoff-clean-3`` at commit ``e1ef8a5`` with
a clean working tree (``handoff-2``). ``MANIFEST`` lists each file with
its size, SHA-256 and writing commit, and the verdict of each check below.

.. table:: Hand-off files

   ==================================  ===============================================
   File                                Contents
   ==================================  ===============================================
   ``eq_top.gds``                      layout with the tiles and fill merged, the
                                       file that sign-off judged
   ``eq_top.lef``                      abstract with outline, pins, obstructions and
                                       supply pins on M8 and M9
   ``eq_top_SS.lib`` and TT, FF        timing views, one per corner
   ``eq_top.v``, ``eq_top.spef``       routed macro and its parasitics
   ``eq_tile.v``, ``eq_tile.spef``     routed tile and its parasitics
   ``eq_top_func_SS.sdc`` and TT, FF   stand-alone constraints, functional mode
   ``eq_top_shift_SS.sdc`` and TT, FF  stand-alone constraints, scan shift
   ``eq_top_pins.csv``                 pin plan with clocks and budgets
   ``eq_top_clock_latency.txt``        clock arrival per corner and the balancing
                                       figure
   ``README.rst``                      notes on the views
   ``MANIFEST``                        size, SHA-256 and commit of each file
   ==================================  ===============================================

Only the files in the manifest belong to the hand-off.

The stand-alone SDCs source no file and read no variable. Each names its
reference registers in its header. A chip that times the macro in place
replaces the ``set_driving_cell`` and ``set_load`` lines with its own.
OpenSTA can crash after an input delay with a reference pin is replaced or
unset, so a budget is changed by editing its line. A flat timing run reads
both netlists and both parasitic files as *Sneezeweed-EQ Hand-off Views*,
section 2, shows.

Each timing view was written by a timer run with only its own corner
loaded, so the FF view keeps the fast clock-to-output. The views agree
with routed timing within 2.2 ps on every port arc at SS, TT and FF
(model comparison of ``signoff-clean-3``, which read the views that
``handoff-2`` copies). The hand-off's own checks give
the results below.

.. table:: Checks of the views (handoff-2)

   ==============  ======  ========================================================
   Check           Result  Finding
   ==============  ======  ========================================================
   gds cells       FAIL    every tile and memory is placed, but both memory
                           cells are empty (section 9)
   lef abstract    PASS    outline equal to the DEF's die, every signal pin on
                           M4 or M5, obstructions on M1 to M7, ``VDD`` and
                           ``VSS`` on M8 and M9
   pin match       PASS    112 exchange pairs at identical offsets on M4
   sdc match       PASS    equal setup and hold slack on every timed port
                           under the project's and the stand-alone SDC, func
                           and shift at SS and FF (largest difference 0.0 ps)
   ==============  ======  ========================================================

8.1 Release 1.1
---------------

Release 1.1 edits the routed tile in all sixteen places (the phase loop
ECO) and leaves the macro's own layout as it was. A chip that placed
release 1.0 takes release 1.1 with the same floorplan, pins, supply
straps and constraints. The hand-off of release 1.1 was written from the
build of ``signoff-clean-6`` (run ``handoff-4``); ``make handoff-diff``
compares it with the manifest of release 1.0 file by file, with the
results below.

.. table:: Hand-off of release 1.1 against release 1.0

   ==================================  =======  ===============================================
   File                                State    Reason
   ==================================  =======  ===============================================
   ``eq_top.lef``                      equal
   ``eq_top_pins.csv``                 equal
   ``eq_top.v``, ``eq_top.spef``       equal    the macro's own netlist and wires are 1.0's
   ``README.rst``                      equal
   ``eq_top.gds``                      changed  the edited tile in all sixteen places
   ``eq_tile.v``, ``eq_tile.spef``     changed  the edited tile's netlist and parasitics
   ``eq_top_SS.lib`` and TT, FF        changed  written with the 1.1 tile's views and netlist
   ``eq_top_*.sdc`` (six files)        changed  the header comment, which names the build's
                                                path to the netlist, and at SS and FF the
                                                order of two equal derate lines; every
                                                constraint is 1.0's
   ``eq_top_clock_latency.txt``        changed  arrivals over the 1.1 tile's registers
   ==================================  =======  ===============================================

The new timing views agree with routed timing within 2.25 ps (macro, at SS) and
2.92 ps (tile, at TT) on every port arc at SS, TT and FF (model comparison of ``signoff-clean-6``).
The balancing figure at the ``clk`` reference register is 434.0 ps at
SS, 329.1 ps at TT and 274.9 ps at FF, as in release 1.0: the reference
register is one of the macro's own, whose clock path the ECO did not
touch.

8.2 Release 1.2
---------------

Release 1.2 edits the routed 1.0 tile again, with the 11-bit frequency
fraction, and leaves the macro's own layout as it was. A chip that
placed release 1.0 or 1.1 takes release 1.2 with the same floorplan,
pins, supply straps and constraints. The tile's shapes within 2 um of
its outline on M5 and every implant layer are 1.0's, and its other new
shapes there keep at least 0.45 um from the macro's wires. The
hand-off's LEF, macro netlist and parasitics and pin plan are equal to
1.0's (``make handoff-diff``, run ``handoff-1-2``). The timing views
agree with routed timing within 3.40 ps (tile, SS), 3.81 ps (tile, TT)
and 2.38 ps (macro, SS) on every port arc at SS, TT and FF (model
comparison of ``own-checks-1-2``).

9. Known Limitations
====================

- The kit has no layout of the two memories, so the GDS holds
  ``fakeregfile_64x64`` and ``fakeram_256x64`` as empty cells. The chip's
  GDS merge must supply their layout, and the gds cells check fails until
  then.
- The memories have typical Liberty views only. Every SDC derates their
  cells by 10% each way, which stands in for their corners. Figures that
  rest on them are marked as estimates, among them the worst hold at FF,
  which ends at a deskew memory, and the power and drop.
- Timers differ in which arrival of the reference register they take for
  output checks. OpenSTA captures an output's setup check at the late
  arrival and its hold check at the early one, without common-path credit.
  The flow's timer captures setup at the early arrival and credits the
  common clock path. On the exchange outputs the two readings lie 25 to
  45 ps apart, with OpenSTA the less pessimistic. Neither timer can be
  told otherwise, and sign-off's figure governs. On the inputs both take
  the pessimistic arrival, but only the flow's timer credits the common
  path, so sign-off reads the exchange inputs up to 10 ps worse.
- The hand-off SDCs are written per mode and corner, because the register
  nearest the mean clock arrival differs between corners. A run at one
  corner must read that corner's SDC.
