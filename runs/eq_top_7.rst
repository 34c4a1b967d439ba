.. ======================================================================
.. eq_top_7.rst
.. Closure: timing views, port budget references, margins
.. ======================================================================

==========================================
Run Record: Timing Views and Port Budgets
==========================================

1. Runs
=======

The tile was rebuilt five times (``tile-9`` to ``tile-13``) and the
macro seven times (``top-12`` to ``top-19``), each from synthesis,
because every change below reaches the constraints or the stage scripts
of both levels. Sign-off's timing group judged the tile on ``tile-9``
(``tile-ref1``), ``tile-12`` and ``tile-13``, and the macro on ``top-13``,
``top-14``, ``top-18`` (twice) and ``top-19``. Every macro run used the
tile run before it. The layouts that go to the clean ``make signoff``
are ``tile-13`` and ``top-19`` (commit ``fea96b4``).

2. Timing views against routed timing
=====================================

**Failing arcs.** On ``tile-8`` and ``top-11`` the model comparison found
one arc per level beyond 10 ps, both hold arcs of an input, and both with
the view the more pessimistic:

::

   hold  cfg_train_len[3]  clk   fall  -64.85  -74.97  -10.12   (tile, SS)
   hold  s_axi_wdata[27]   aclk  fall -349.48 -364.45  -14.97   (macro, SS)
   hold  s_axi_wdata[27]   aclk  fall -275.09 -285.43  -10.34   (macro, TT)

**Cause.** The tile's path from ``cfg_train_len[3]`` was timed in both
timers on the routed tile at SS, with the same netlist, parasitics and
constraints. Every stage agreed within 0.1 ps but one, the OAI32xp33
``_35792_`` from B1 to Y (rising), which drives 1.34 fF of load at
13.6 ps input slew:

.. table:: One stage of the hold path in both timers, SS, ps

   ============================  ===========  ==========  =========
   Figure                        Open timer   Router      Tables
   ============================  ===========  ==========  =========
   Delay B1 to Y, early          38.54        24.87       38.59
   Slew at Y                     71.93        66.98       -
   Arrival at the register D     112.01       97.94       -
   Hold slack, remaining[3]      -64.85       -74.35      -
   ============================  ===========  ==========  =========

The tables column is a hand calculation on the cell's own Liberty
tables: the least of the seven conditional B1-to-Y rising arcs
(``A1*A2*A3*!B2``), interpolated at 13.6 ps and 1.34 fF to 40.62 ps,
times the 0.95 early derate. The net's 215 ohm against the cell's drive
leaves the effective load at the full 1.34 fF, so the open timer's
figure is the table's. The router's timer reports
``Inputs that switch together: delay -14.398, slew -8.330`` on that arc:
it takes inputs of a gate that carry one signal as switching together,
which the tables do not hold and sign-off's timer does not do. The flow's
timer, which writes the views, was therefore the side that departed.

**Attempts.**

1. Views written by the open timer (``write_timing_model`` on the same
   netlist and parasitics, one corner a session, without port drivers):
   763 of 980 tile arcs beyond 10 ps at SS, worst 36.1 ps on the output
   hold arcs. Its model keeps one table an arc for the early and the
   late path alike. Not taken.
2. Views, stage reports and flat timing written by the router's timer
   with inputs timed one by one (hook ``timing_reports``, a tools
   setting, documented in ``tools/README.rst``). On the unchanged
   ``tile-8`` layout the tile's worst arc fell from 10.12 ps to 1.90 ps
   at SS. Taken (commit ``feedbaa``). Repair sessions keep the default,
   which pads hold on the safe side.

**Result.** The comparison passes on every port at all three corners at
both levels:

.. table:: Largest difference of any port arc, view less routed, ps

   =======  ==================  ==================  ==================
   Level    SS                  TT                  FF
   =======  ==================  ==================  ==================
   tile-8   -10.12 (before)     -8.01               -7.41
   tile-13  -1.75               +3.11               -1.36
   top-11   -14.97 (before)     -10.34              -7.63
   top-19   -2.14               -1.83               -1.50
   =======  ==================  ==================  ==================

``make check-models-bad`` still fails a copy of the tile's slow view
with one setup arc moved 20 ps, as it must.

3. One reference register for the port budgets
==============================================

**Before.** The sign-off helper picks the register nearest the mean
clock arrival anew in every session. On ``top-11`` sign-off took
deskew registers of columns 2, 7 and 0 at SS, TT and FF, the flow's
repair session (SS and FF loaded) ``u_counters.count_q[435]``, and flat
timing, which counts the tiles' registers into the mean, others again.
Each register shares another part of the tree with a tile, and the
router's timer credits that common part.

**Fix.** ``constraints/<level>_reference_corners.tcl`` names, for each
clock and corner, the register nearest that corner's mean as sign-off
reads it, found by ``scripts/port_reference.tcl`` on sign-off's own
parasitics of the layout. Stage reports, views, flat timing, the hand-off
SDCs and sign-off (``SIGNOFF_CORNER``) count from it.
``constraints/<level>_reference.tcl`` names one register for all corners
(least largest offset), from which the layout stages and the repair
sessions count. Two steps failed on the way:

- One register for all corners (``top-13``): sign-off's ``sdc`` check
  read it as a budget easier than the specification's,
  ``[0.004841, 0.2898] ns against the mean clock arrival at TT``.
  Registers a corner are needed.
- Corner registers that the layout stages also read (``top-14``): the
  layout followed them, and its own tree then put them 4.7 ps from the
  mean at SS (sdc failed again). With the layout counting from the
  all-corner register only, a new corner file leaves the layout as it
  is, and the corner registers of ``top-18`` held for ``top-19``.

The flow's parasitics put the chosen registers 2.2 to 3.5 ps from the
mean where sign-off's put them within 0.2 ps, so the corner registers
are chosen, and ``make check-reference`` judges them, on sign-off's
parasitics. ``check-reference-bad`` shows the check failing on the
tile's farthest register (9.4 ps from the mean).

**Readings by timer.** The same five worst exchange outputs of the
macro, read by each timer (``scripts/port_timers.py``):

.. table:: Setup at SS, ps, before (top-11, sign-off run top-sign-11)

   ============  =======  =======  =======  =======
   Port          Sign-off Repair   Final    Flat
   ============  =======  =======  =======  =======
   xl_dout[37]   37.4     8.2      -9.0     7.0
   xl_dout[23]   39.4     10.7     -6.4     9.5
   xl_dout[8]    40.8     10.9     -6.2     9.8
   xl_dout[31]   43.7     13.7     -3.4     12.4
   xl_dout[54]   46.8     17.1     -0.0     15.8
   ============  =======  =======  =======  =======

.. table:: Setup at SS, ps, after (top-19, sign-off timing run top19-timing)

   ============  =======  =======  =======  =======
   Port          Sign-off Repair   Final    Flat
   ============  =======  =======  =======  =======
   xl_dout[43]   36.2     2.7      3.7      5.2
   xl_dout[46]   42.7     7.1      8.1      9.7
   xl_dout[18]   43.3     10.0     10.9     12.6
   xr_dout[41]   45.1     1.6      2.6      4.2
   xl_dout[45]   45.8     13.3     14.3     15.9
   ============  =======  =======  =======  =======

.. table:: Hold at FF, ps, after (top-19)

   ============  =======  =======  =======  =======
   Port          Sign-off Repair   Final    Flat
   ============  =======  =======  =======  =======
   xr_dout[2]    47.3     17.6     13.3     12.6
   xr_dout[4]    48.2     18.9     14.6     13.9
   xr_dout[24]   48.5     18.8     14.5     13.7
   xr_dout[5]    49.9     21.0     16.7     16.0
   xr_dout[16]   50.0     20.9     16.6     15.9
   ============  =======  =======  =======  =======

The flow's own timers now agree within 1 to 5 ps on every exchange
port (before: 17 ps between the repair session and the final report).
Sign-off still reads the exchange outputs 25 to 45 ps better, and the
exchange inputs up to 10 ps worse, on the same reference register.

**Timer difference.** Timing ``xl_dout[24]`` of ``top-14`` in sign-off's
timer with sign-off's own layout, parasitics and constraints gave its
figure exactly (33.56 ps). The reference register
``g_column[1].u_deskew.word_q[1]`` arrives at 424.86 ps early and
489.15 ps late at SS. Sign-off's timer captures the output's setup check
at the late arrival, 489.15 ps, and its hold check at the early one,
with no common-path term (``clock reconvergence pessimism 0.00``). The
router's timer captures setup at the early arrival and credits the
common clock path (20.9 ps on ``xl_dout[29]`` of ``top-16``). On the
inputs the reference launches the data, and both timers take the
pessimistic arrival, but only the router credits the common path. The
specification counts from the mean arrival, which lies between the two
readings. Neither timer can be told otherwise, so the flow's port
figures stay 25 to 45 ps more pessimistic than sign-off's on the
outputs. No check fails on it, so it is listed under the README's known
weaknesses, not in the pending list; sign-off's figure governs.

4. Margins
==========

The new references moved the layouts, and the flow had three weaknesses
that showed on the way. Each fix below is in the flow scripts.

- Right-edge exchange outputs of ``top-12`` read 55 ps of setup at SS
  and 6.0 ps of hold at FF, and the padding of the exchange outputs
  stopped at its setup floor of 60 ps. Floor lowered to 40 ps (one BUFx2
  costs about 24 ps at SS).
- The tile's exchange outputs read 2.6 ps of hold at FF on ``tile-11``
  after they had been padded to 5 ps in the repair session. Padded to
  8 ps now.
- On ``top-15`` a crossing into aclk kept five HB1 cells with 55 ps of
  hold at FF and missed setup at SS by 0.1 ps in flat timing. The padding
  trim now goes down to a BUFx2 in place of an HB1. On ``top-16`` the last
  hold repair had turned an exchange output's BUFx2 into an HB2 (43 ps of
  hold left at FF) and cost ``xl_dout[29]`` 40 ps of setup; the padding
  cells of the exchange outputs are now kept as placed. On ``top-17``
  the last hold repair padded 274 ends that met hold narrowly and a
  crossing lost 4 ps; the trim now runs again after it, stopping 2 ps
  above the hold margin (``top-19``; at the margin, ``top-18``, sign-off
  read 7.1 ps of hold at FF).

.. table:: Margins before and after

   ==========================================  =============  =============
   Figure                                      Before         After
   ==========================================  =============  =============
   Tile sign-off setup at SS                   +13.2 (tile-8) +10.0 (tile-13)
   Tile sign-off hold at FF                    +10.6          +12.5
   Macro sign-off setup at SS                  +10.6 (top-11) +12.1 (top-19)
   Macro sign-off hold at FF                   +7.3           +7.8
   Flat timing setup at SS                     +0.7           +4.2
   Flat timing hold at FF                      +11.2          +10.3
   Flat, clk to aclk with aclk at 0 ps, SS     +0.7           +5.8
   Flat, aclk to clk with aclk at 100 ps, SS   +2.9           +11.5
   Two copies, setup SS / hold FF              +99.0 / +120.1 +99.2 / +124.5
   ==========================================  =============  =============

The tile's setup at SS gave 3.2 ps: its worst paths are the tap write
inputs into the tap bank, whose budgets count from another register now.
Flat timing's hold at FF gave 0.9 ps on the exchange outputs, which its
timer reads 30 ps below sign-off. Every other listed margin grew.

5. Failed or unchecked
======================

- The all-corner register of the macro's clk lies up to 5.7 ps from the
  means on ``top-19``; it serves only the layout stages and their repair.

6. Clean make signoff
=====================

Run ``signoff-clean-2``: ``make signoff TILE_SIGNOFF_RECORD=1
TOP_SIGNOFF_RECORD=1`` on commit ``fea96b4`` in a fresh clone with an
empty HOME and an empty build folder. Both DEFs came out equal byte for
byte to ``tile-13`` and ``top-19``. The tile's whole run:

::

   PASS  goals        1 of 1 items passed
         pass die_area_um2 3657.8 (at most 3660)
   figures: ... power_mw=10.136 setup_slack_ns=0.010048 hold_slack_ns=0.012522
   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's release run on the same build (``tile-release-13``) gave
SIGNOFF PASS with 28 checks, the record compared. The macro's whole run
(``top-sign-19``):

::

   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
         pass drop/VDD 1.0754 % (at most 2), 7.53 mV at g_column[2].u_deskew.u_line.u_macro
         pass drop/VSS 1.05 % (at most 2), 7.35 mV at g_column[1].u_deskew.u_line.u_macro
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 209 of the die's 1045 windows; --seed draws others
   PASS  goals        2 of 2 items passed
   figures: ... power_mw=272.66 setup_slack_ns=0.012127 hold_slack_ns=0.007808
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ran with the flow's 4 jobs and took 2 h 33 min, most of it in the
deck and the mutants; whole runs now take 8 jobs (``SIGNOFF_JOBS``).
The steps after the macro's sign-off passed in the same run: its views,
flat timing (summary equal to ``top-19``'s), the model comparison
(worst arcs above), the reference check on sign-off's parasitics, the
four-state reset at both levels, SLVT share (17.80% tile, 17.00% all
levels), pin match (56 and 112 pairs) and scan shift (4 and 36 chains).
``make signoff`` ended with exit 0 after 3 h 18 min.
