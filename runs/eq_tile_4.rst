.. ======================================================================
.. eq_tile_4.rst
.. Power grid pitch against the tile drop share
.. ======================================================================

========================
Run Record: Tile Grid
========================

1. Run
======

The tile's grid of run ``tile-3`` dropped 2.4% on VDD and 3.7% on VSS
against its 0.5% share of the supply. The whole flow was run again with
six settings of the M5 straps, each from the same synthesized netlist,
and the drop was read by the router's own analysis at the typical
corner, fed at the M5 straps, at 70 mW of default switching activity.

2. Findings
===========

The rails on M1 and M2 have about 70 ohm/um and each stack of vias
from M2 up to a strap about 20 ohm, so the drop falls with the strap
spacing and with the number of cuts that a wider strap allows. The
worst points lay in the dense FIR and gradient logic, not at the edges.

The results are listed below. Setup is the flow's worst slack at SS
after routing. The first row is run ``tile-3`` at six threads and the
others used three, so their placements differ a little from each other.

.. table:: Drop by strap pitch and width

   ========  ========  ==========  ==========  ============  ==========
   Pitch     Width     VDD drop    VSS drop    Setup at SS   M5 share
   ========  ========  ==========  ==========  ============  ==========
   5.376 um  0.120 um  2.44 %      3.67 %      14.8 ps       4 %
   2.688 um  0.120 um  0.92 %      1.46 %      10.2 ps       9 %
   2.688 um  0.216 um  0.79 %      1.05 %      19.5 ps       16 %
   1.792 um  0.120 um  1.00 %      0.76 %      8.3 ps        13 %
   1.344 um  0.120 um  0.56 %      0.61 %      8.3 ps        18 %
   1.152 um  0.120 um  0.59 %      0.59 %      5.3 ps        21 %
   1.344 um  0.216 um  0.39 %      0.37 %      2.0 ps        32 %
   ========  ========  ==========  ==========  ============  ==========

Every run routed without a marker.

3. Fix
======

Straps 0.216 um wide every 1.344 um for each net were taken into the
flow. The pitch is 28 tracks of M5.

4. Results
==========

The flow's own run at four threads gave the figures below, against run
``tile-3``.

.. table:: Before and after the grid change

   ==================  =============  =============
   Figure              5.376 um       1.344 um
   ==================  =============  =============
   VDD drop            2.44 %         0.42 %
   VSS drop            3.67 %         0.35 %
   Setup at SS         14.8 ps        6.5 ps
   Router markers      0              0
   ==================  =============  =============

The drop rests on the default switching activity of the router's power
analysis. Sign-off judges it at the power of the bench's workload, which
did not run in these runs.
