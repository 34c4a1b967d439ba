.. ======================================================================
.. sizing.rst
.. Choice of TAPS from the first synthesis
.. ======================================================================

=====================
Run Record: Sizing
=====================

The sizing parameter ``TAPS`` was set from the first synthesis of each
level. The tile was synthesized at the slow corner at each value in the
accepted range, and the top once with the tiles and memories as macros.
The placed counts are those of runs ``tile-1`` and ``top-1`` at
``TAPS`` = 3, and the other placed totals are scaled from the synthesized
counts by the same ratio of placed to synthesized cells (1.06).

.. table:: Cell counts by TAPS

   ======  ===========  ==============  ===================  =================
   TAPS    Tile synth.  Tile placed     Top placed           Macro total
   ======  ===========  ==============  ===================  =================
   2       14,148       about 15,000    30,916               about 271,000
   3       18,843       19,681          30,916               345,812
   4       22,051       about 23,400    30,916               about 405,000
   ======  ===========  ==============  ===================  =================

``TAPS`` = 3 gives the total nearest 340,000 placed cells (taps and fill
excluded; with the 222 taps of each tile and 2,238 of the top the total is
351,600). The top is larger than its 20,000-cell estimate because its
repair adds about 11,500 buffers on the long sample, symbol and settings
wires across the macro, while the tile comes in under its estimate.
