.. ======================================================================
.. eq_top_2.rst
.. Clock trunk, H-tree and register trees of the macro
.. ======================================================================

===================================
Run Record: Macro Clock Structure
===================================

1. Cause
========

The first clock tree of the macro (commit ``608930d``) was the tree
builder's own, from the ``clk`` pin at the lower-left corner to every
register, tile and memory. It ran a single tree of 25 levels across
the whole die, with clock wires of 12 mm and edges so slow at some
registers that the pulse may not reach the rails. The tile clock pins
alone were already at the insertion limit before the 140 ps inside the
tile. The log lines are kept in ``tools/logs/eq_top.txt``. The first
tree's report gave the arrivals below at SS.

::

   u_tile_x0       662.8 ps
   u_tile_x7       689.1 ps
   u_tile_y2       637.5 ps
   wclk            737.9 ps  g_column\[6\].u_deskew.u_line.u_macro

2. Fix
======

The clock is now built as the plan describes it, by hand down to the
tiles and the tap of each register group, and by the tree builder
below the taps.

- A root buffer beside the ``clk`` pin drives a trunk that climbs to
  the bottom channel and runs along it to the centre column, with a
  repeater at the corner and none of its segments over 130 um.
- An H-tree of BUFx16f nodes in the bottom channel halves the columns
  at the middle of their clock pins, so columns 0 and 7 are mirror
  branches. Each column node drives a leaf buffer under the tile of
  row X, a leaf buffer in the middle channel under the tile of row Y,
  and the taps of the column's register trees below and above row X.
- The control logic at the left end (AXI access, shadows, tap store
  sequencer, counters, reset pipeline) hangs on the last trunk
  repeater before the centre. ``aclk`` runs a twin of the trunk up to
  that repeater, with the same cells at the same steps on a row of the
  channel six rows lower, and its tap stands beside the control tap.
- The memories' clock pins are taken off the clock net during the
  build and hung on a buffer of their own, a twin of the leaf buffer of
  the nearest register tree.
- Each register tree is then delayed by small buffers at its tap until
  its mean arrival at SS equals the mean arrival at the tile clock pins
  plus the tile's own insertion from its Liberty view (run ``top-3``
  balances it again after routing).
- All clock cells are LVT. The kit allows M6 and M7 wires of 32 or
  160 nm only, and its deck forbids even multiples of 32 nm, so double
  width cannot be drawn (run ``top-3`` on the spacing).

3. Results
==========

The table compares the first tree with the new structure at SS after
the setup repair behind each tree, with placement estimates.

.. table:: First tree against the planned structure, SS

   ===========================  =============  =============
   Figure                       First tree     Planned tree
   ===========================  =============  =============
   Tile clock pins              637 to 689 ps  312 to 322 ps
   Insertion to tile registers  about 830 ps   469 ps
   Top registers, mean          not balanced   452 ps
   Tile registers, mean         not measured   448 ps
   Slowest edge at a register   1028 ps        35 ps
   Skew over every register     not measured   38 ps
   Worst setup after repair     -181 ps        -14 ps
   ===========================  =============  =============

The insertion splits into 122 ps of trunk, 195 ps of H-tree and 131 ps
inside the tile, against the plan's budget of 190, 180 and 180 ps. The
clock pins of columns 0 and 7 lie within 1 ps of each other at SS, TT
and FF. The remaining setup miss at this stage lies on the exchange
outputs, whose path is the tile's own.

4. Not checked
==============

The register trees are balanced at SS only. At FF the top registers
end about 3 ps earlier than the tile registers. The tile's inside
latency is read from the tile's published Liberty view and moves with
it.
