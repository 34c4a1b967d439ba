.. ======================================================================
.. eq_tile_3.rst
.. Exchange branch pair and first sign-off run
.. ======================================================================

==========================================
Run Record: Exchange Branch Pair, Sign-off
==========================================

1. Run
======

The exchange registers were fixed beside their pins and the clock tree
got its symmetric branch pair: one pair buffer on the middle line of
the tile drives a branch buffer beside each group, and the tree builder
balances the pair buffer as one sink. The flow ran through routing,
fill, ECO and GDS with the first power grid (straps every 5.376 um),
and sign-off ran with ``--only logic,timing,layout,decks``.

2. Findings
===========

The left and right groups came within 1 ps of each other at every
corner, and sign-off timing passed at all 30 items with 22.9 ps of
setup slack at SS and 2.7 ps of hold slack at FF. DRC, LVS, routing,
grid and placement passed.

Four logic checks and the parasitics check stopped on one name. The
branch buffers and their nets were both called ``clock_exchange_*``,
which the sign-off netlist reader refuses.

::

   ERROR rtl  ... final.v:80839: ERROR: Cannot add cell `\clock_exchange_left' because a signal with the same name was already created
   FAIL  parasitics  3 of 22024 loaded nets have no or partial parasitics (unrouted or open?): clock_exchange_left, clock_exchange_pair, clock_exchange_right

The flow's own supply drop at the typical corner, at 70 mW of default
switching activity, was far over the tile's 0.5% share.

::

   net      worst_drop      share
   VDD        17.08 mV     2.44 %
   VSS        25.67 mV     3.67 %

Power and drop did not run in sign-off, because the tile had no bench
yet.

3. Fix
======

The buffers were renamed ``clock_exchange_*_buffer``. The grid was
studied in run ``tile-4``.

4. Results
==========

The clock report of the routed tile gives the figures below, with each
register's insertion taken as the mean of its early and late arrival.

.. table:: Clock report of the routed tile

   ========  ===============  ========  ===================
   Corner    Insertion        Skew      Left minus right
   ========  ===============  ========  ===================
   SS        135.7 to 148.2   12.5 ps   0.6 ps
   TT        97.5 to 105.4    7.9 ps    0.7 ps
   FF        75.5 to 82.5     7.0 ps    0.8 ps
   ========  ===============  ========  ===================

The sign-off figures before and after the rename are compared below
(run ``tile-5`` holds the later one).

.. table:: Sign-off checks before and after the rename

   ================================  ==========  ==========
   Check                             Before      After
   ================================  ==========  ==========
   rtl, structure, crossings, equiv  error       run
   parasitics                        3 nets      pass
   slack                             pass        pass
   ================================  ==========  ==========
