.. ======================================================================
.. eq_top_4.rst
.. Whole sign-off runs of the macro and flat timing
.. ======================================================================

=====================================
Run Record: Macro Sign-off Runs
=====================================

1. Runs
=======

The routed macro went through four whole runs of the sign-off command
on the tile's published views of 18:46, each with the bench, runs
``top-sign-1`` to ``top-sign-4``. The flow changed between them as
section 2 describes. The table gives the figure or verdict of each
check that failed in any of them.

.. table:: Failed checks by run

   ===========  ============  ============  ============  ============
   Check        top-sign-1    top-sign-2    top-sign-3    top-sign-4
   ===========  ============  ============  ============  ============
   structure    10 inputs     pass          pass          pass
   crossings    2 items       pass          pass          pass
   electrical   116 ports     113 ports     112 ports     112 ports
   slack        pass          pass          -2.1 ps       pass
   routing      224 shorts    224 shorts    225 markers   225 markers
   ir, VDD      7.0 %         4.7 %         4.7 %         4.7 %
   ir, VSS      11.2 %        10.0 %        8.1 %         8.2 %
   drc          pass          pass          1 via         pass
   lvs          pass          pass          pass          1 short
   levels       fail          fail          fail          fail
   ===========  ============  ============  ============  ============

Every other check passed in every run: bench (16 symbols per cycle),
mutants, coverage, equivalence, RTL match, gate simulation, clocks,
constraints, exceptions, corners, parasitics, macros, grid and power.

2. Causes and fixes
===================

**Structure.** Ten AXI inputs are never read: the low two address bits
of both channels and both protection fields, which the register map
ignores. They are listed under ``[[allow]]``.

**Crossings.** The functional mode took ``scan_in`` as asynchronous into
the tiles' scan inputs, and found ``rst_n`` at the first register of
the reset pipeline through the test-mode bypass mux after the
synchronizer. Both are listed as scheme ``other`` with their reasons.

**Supply drop.** The first run gave each tile 0 mW, so the drop left out
the tiles' 160 mW. The configuration now gives ``eq_tile`` the 10.03 mW
of its own whole run, and the report of the later runs carries it for
each of the 16 instances. The M5 straps of the core moved from one per
net every 10.8 um to one every 1.344 um, as in the tile, and the VSS
bumps gained the column at x = 545.556 um that the bump plan has and
the configuration had left out. The worst points stay on the deskew
memories, each charged 9.7 mW: the 2.0 mW of the limits file on top of
the power that its typical Liberty view gives.

**Port buffers.** Run ``top-sign-2`` found ``s_axi_bready`` without its
buffer, which setup repair had taken out. Repair after placement no
longer removes buffers, and the exchange inputs get port buffers at
placement. The 112 exchange outputs keep the tiles' own drivers on
purpose, since their path has no slack for another cell.

**Setup.** Run ``top-sign-3`` missed setup by 2.1 ps at SS inside the
AXI access logic, which the flow's timer read as met. Repair now keeps
10 ps of setup in hand instead of 5.

**Routing and the short.** All router markers lie at the tiles' pins,
where the published abstract has merged M5 blocks over the pins. In
run ``top-sign-4`` two nets of the top met at the bottom edge of
``u_tile_x2`` (194.8, 53.2 um), where the router had left a V6 spacing
marker in run ``top-sign-3`` too.

**Levels.** The tile's GDS was written again after the tile's passing
run, so no run of its own has judged the file that the macro names.

3. Flat timing
==============

The flat timing script reads both levels' routed netlists and
parasitics in one timer, with every tile's parasitics under its own
instance. Its summary (``reports/flat_summary.txt``) gives, in ps:

.. table:: Flat timing of the finished macro

   ====================================  =========  =========  =========
   Figure                                SS         TT         FF
   ====================================  =========  =========  =========
   Setup, func                           -18.7      +95.8      +163.1
   Hold, func                            +22.4      +16.6      +10.0
   Hold, shift                           +22.4      +16.6      +10.0
   Skew over every clk register          49.9       46.0       44.9
   Largest insertion                     473.3      359.2      294.1
   Edge registers, row X left to right   1.8        1.6        1.5
   Edge registers, row Y left to right   2.3        2.1        2.0
   Copy a to b, setup and hold           +99.9                 +127.8
   Copy b to a, setup and hold           +102.5                +136.7
   ====================================  =========  =========  =========

The abutment rows give setup at SS and hold at FF of the exchange
between two copies, with 5% on-chip variation on each copy's whole clock
path. The crossings between the clocks were timed with ``aclk`` fixed at
each end of its range.

.. table:: Crossings with aclk fixed after clk, setup and hold

   ========================  ===============  ===============
   Path and aclk offset      SS setup         FF hold
   ========================  ===============  ===============
   clk to aclk, 0 ps         -6.7             +125.5
   aclk to clk, 0 ps         +119.5           +36.6
   clk to aclk, 100 ps       +93.3            +25.5
   aclk to clk, 100 ps       +19.5            +136.6
   ========================  ===============  ===============

The flat setup misses at SS lie on the exchange outputs, inside the
tile up to its pin, and on the shadow registers into the AXI register
file with ``aclk`` at 0 ps. Sign-off times both on the tile's Liberty
view and passes them: the flat timer takes its reference pin near the
mean of all 47,500 registers, most of them inside the tiles, and puts
5% on-chip variation on the whole clock path through both levels.

4. Figures of the last run
==========================

Run ``top-sign-4`` read the figures below, in ps where not stated.

.. table:: Sign-off figures of run top-sign-4

   ==================================  ============================
   Figure                              Value
   ==================================  ============================
   Worst setup, func SS                +7.9
   Worst setup on a port, func SS      +21.8
   Worst hold, func and shift FF       +9.2
   Clock latency, mean                 503
   Clock skew, top registers           48
   Port register skew                  26 (limit 36)
   Power on the workload, TT           273.7 mW
   Drop on VDD and VSS                 4.69 % and 8.15 %
   Router markers                      225
   DRC beyond the stock markers        0, on 209 of 1045 windows
   ==================================  ============================

5. Open
=======

The tile's abstract must keep its pins free of merged blocks, and its
GDS must be the one that its own run judged, before the macro can route
clean and the levels check can pass. The supply drop needs a stronger
grid around the deskew memories or a smaller charge for them. The
exchange outputs cannot take a port buffer within their 357 ps unless
the tile's own path to its pin gets faster. Flat timing misses setup
at SS by 18.7 ps on the exchange outputs and by 6.7 ps from the shadows
into the AXI register file with ``aclk`` at 0 ps.
