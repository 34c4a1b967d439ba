.. ======================================================================
.. eq_tile_2.rst
.. First routing of the placed tile
.. ======================================================================

=================================
Run Record: Tile Routing Baseline
=================================

1. Run
======

The placed tile of run ``tile-1`` and its first clock tree were routed
on M2 to M5 at the slow corner, before any change to the flow, to see
whether the 60.48 um die of the 68% starting utilization routes. The
tile stood at 19,835 cells and 73.0% utilization after the clock tree
and its hold repair.

2. Findings
===========

Global routing left one track of overflow after its first pass and none
after its extra iterations. Detailed routing converged without a
marker, so the die size stays.

::

   [INFO GRT-9011] Tightest area (18.2, 25.1) (20.5, 27.4) um: 115% of what detailed routing can fill; 0.8% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 1467.
   [INFO DRT-0199]   Number of violations = 0.
   routed setup 1.455 hold 3.037

The clock tree met the exchange groups by chance rather than by
structure. The registers that launch ``xl_dout`` stood at x = 46 to
58 um, next to the sample pins on the right half of the bottom edge,
so the left exchange outputs crossed the whole tile on their way to
the left edge.

::

   xl    56 registers  min   140.3  max   142.0 ps
   xr    56 registers  min   140.3  max   141.9 ps
   u_exchange.xl_dout*  n= 28 x  46.06.. 57.62 y  23.49.. 34.83

3. Fix
======

The exchange registers are fixed beside their own pins before global
placement, mirrored about the middle of the tile, and hang on a
symmetric branch pair of the clock tree (run ``tile-3``). The routing
stages, fill, ECO and final reports were added to the flow.

4. Results
==========

The figures below are the flow's own at the slow corner, with extracted
parasitics after routing.

.. table:: Before and after routing

   ==================  ==============  ==============
   Figure              Clock tree      Routed
   ==================  ==============  ==============
   Worst setup slack   4.6 ps          1.5 ps
   Worst hold slack    8.1 ps          3.0 ps
   Router markers      none            0
   Cell area           2,569.5 um2     2,569.5 um2
   ==================  ==============  ==============

Only the slow corner was timed, and the routing script of this run was a
scratch copy that is not part of the flow.
