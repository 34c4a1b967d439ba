.. ======================================================================
.. eq_top_3.rst
.. Routing the macro to GDS and its views
.. ======================================================================

==============================
Run Record: Macro Routing
==============================

1. Run
======

The macro with the clock structure of run ``top-2`` was taken through
global and detailed routing, fill, the ECO stage, GDS and views. It was
routed twice with the same flow: on the tile's published views (run
``top-4``), and on an abstract of the same routed tile with every shape
as drawn (run ``top-3``). Six faults were found on the way and mended
before these runs.

2. Causes and fixes
===================

**Hold in scan shift.** Repair saw only the functional mode, and shift
mode failed hold by up to 90 ps at SS, from the reset pins to the
synchronizers' first stages and from ``scan_in`` to the first scan
flops. Every repair now loads both modes, the shift mode as scenes of
the same corners.

**Reference pins of the port budgets.** The stage reports read the
constraints before the parasitics, so ``at_mean_arrival`` chose a
memory clock pin 12 ps after the mean as the reference of every ``clk``
port. Every stage now reads its wires, then the constraints, then the
wires again for the port loads, as sign-off does.

**Exchange inputs.** The nets from ``xl_din`` and ``xr_din`` run from
the pin straight to a tile pin across the edge half channel. Hold at FF
missed there by up to 13 ps, and the repair left those nets alone. A
step of the flow now puts BUFx2 cells in front of the tile pin, one at
a time, while hold is short of its 10 ps margin and setup keeps twice
that.

**aclk at the AXI ports.** With the source latency of ``aclk`` given
as a range of 0 to 100 ps, the timer charged the whole range to every
AXI port path, whose budget already follows ``aclk``, 100 ps against
setup and again against hold. The AXI inputs then failed setup by 40 ps
once their hold was mended. The constraints now give ``aclk`` the middle
of the range as its latency and the paths between the clocks the other
50 ps each way as uncertainty, which times both ends of the range on
exactly those paths. Flat timing checks both ends separately (run
``top-5``).

**Non-default rule.** A rule of double spacing on the trunk and H-tree
routed clean, but sign-off's extraction read 74 of those nets as
unrouted, so the H-tree was timed as ideal wire and its port registers
came out 49 ps apart. The rule is gone, and the trunk and H-tree are
routed on M6 and M7 as the clock layers of nets that reach no register.

**Balance on estimates.** Placement estimates read the trunk and H-tree
20 ps slower than their extracted routes, and global-route estimates
60 ps slower, while the control and ``aclk`` trees hardly depend on
wire. After routing, the control group stood 36 ps after the columns.
The ECO stage now balances every register tree again on the extracted
wires, and hold is repaired there for the first time. The earlier
stages repair setup only.

3. Results
==========

The table gives the flow's own figures of the finished macro for both
runs, from its reports ``6_final_timing_*`` and ``6_final_drc.txt``.

.. table:: Finished macro on the two tile abstracts

   ==========================  ====================  ====================
   Figure                      Drawn-shape abstract  Published views
   ==========================  ====================  ====================
   Setup, func SS              -1.4 ps               -14.6 ps
   Hold, func FF               +9.7 ps               +2.8 ps
   Hold, shift FF              +9.7 ps               +2.8 ps
   Router markers              0                     592
   ==========================  ====================  ====================

All 592 markers lie on M4, M5 and V6 at the tiles' pins. The published
abstract grows the tile's shapes until they merge, and the merged
blocks on M5 cover the pins along the tile's bottom and top edges, so
no wire can reach a pin without touching a block. On the drawn-shape
abstract the macro routed without a marker once the core grid's M5
straps were kept 0.54 um from the tiles, where they had reached in to
an M6 strap beside the tile's own wires.

The setup miss lies on the exchange outputs, whose path is the tile's
own up to its pin. The report picks, as the reference of every ``clk``
port, the register nearest the mean arrival, and the miss depends on
how much clock path that register shares with the edge tiles: -3.5 ps
with a register of column 5 as reference in the repair's session, and
-14.6 ps with one of the control group.

::

   eq_top     router_violations                 592     FAIL
   eq_top     setup/func/SS                   -14.6 ps  FAIL
   eq_top     hold/func/FF                      2.8 ps  pass

4. Open
=======

The tile's abstract must keep its pins free before the macro can route
clean on it. The exchange outputs need a few ps more inside the tile.
