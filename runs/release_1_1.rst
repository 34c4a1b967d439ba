.. ======================================================================
.. release_1_1.rst
.. Phase loop ECO and release 1.1
.. ======================================================================

==========================================
Run Record: Phase Loop ECO and Release 1.1
==========================================

1. Fault
========

Release 1.0 settles with a mean phase error of -5.46 to -6.46 phase steps
on every tile under a constant carrier frequency offset (run
``phase-error-1``, ``runs/phase_error_1.rst``), against the bar of one
step that the fixed-point path allows (specification, section 3.10). The
weakness that release 1.0 listed, the dropped fraction of ``f`` in
``rnd(f, 6)``, is not the main cause. The frequency step
``rnd(pd, mu_freq)`` drops its own fraction and rounds the detector's
ties up, so the integrator settles off the offset and the phase term
carries a standing error. A model of the first planned fix, which keeps
only the fraction of ``f`` in the phase, settles at -5.4 to -6.7 steps as
well. A model that keeps both fractions settles within 0.1 step.

2. Change
=========

Release 1.1 keeps the 1.0 sums of ``theta`` and ``f`` and replaces their
rounding bits by the carries of two 6-bit fraction accumulators, the
phase fraction of ``f`` and the frequency fraction of the step
(specification, section 3.5). Each carry is registered and joins the
next symbol's sum, and the frequency fraction takes the detector one
symbol late. The long adders therefore keep their length and the phase
loop its 6 cycles.

A first version kept 18- and 24-bit accumulators in one sum each. Its
synthesized adders and reset paths were 150 to 280 ps too slow for the
routed tile, where the 1.0 phase loop had 14 to 27 ps in hand, so no
repair of new cells alone could close it. The registered carries leave
the adders of 1.0 in place: the ECO only moves their carry inputs from
bit 5 of ``f`` and from the rounding bit to the new carry registers.

The change is the patch ``eco/phase_fraction.patch`` (specification,
model, the phase loop's RTL and the bench checks that the new loop
changes), applied with ``eco/phase_error_test.patch`` to a copy of the
release 1.0 sources. Review row E-1.

3. ECO Stage
============

``flow/eq_tile/phase_eco.py`` compares the routed 1.0 tile's netlist with
a synthesis of the 1.1 RTL and writes the cell edits: the next state of
the new registers, with every net that the routed tile already computes
taken from there (nets are paired by their values under shared random
register states), the carry registers in place of the old rounding bits,
and the carry into ``f`` in the flop of 1.0's rounding bit.
``flow/eq_tile/phase_eco.tcl`` applies them to the routed database, then
places, repairs and routes the new logic alone. The runs that shaped it
are given in the table below, on the ECO session's own timing at SS.

.. table:: ECO runs on the routed 1.0 tile

   ==============================================  ========  ==========================================
   Stage of the ECO                                Setup     Finding
   ==============================================  ========  ==========================================
   accumulators of 18 and 24 bits, cones rebuilt   -280 ps   new 18-bit adder and reset paths too deep
   the same, synthesized for speed                 -187 ps   adders still too slow
   registered carries, cones paired by structure   -318 ps   detector copied, 260 new cells
   cones paired by net values                      -101 ps   95 new cells, the detector reused
   carry of ``f`` a symbol late                    -187 ps   35 new flops on one clock leaf
   at most two new flops a leaf, ungated leaves    -57 ps    new loads slow 1.0 paths
   routed nets isolated by a buffer at the driver  -39 ps    new logic under-repaired on estimates
   repair of new logic only, 40 ps aimed past 0    -2.4 ps   1.0 paths slowed by the new loads
   Vt swap of routed cells after routing           +5.2 ps   size changes left 17 router markers
   Vt changes only, sizes kept                     +1.7 ps   tile abstract changed in its band
   band of the abstract fixed for the router       +3.8 ps   macro's trace clean; two nets still
                                                             change in the band
   ==============================================  ========  ==========================================

The last rows follow from the macro. The macro was routed against the 1.0
tile's abstract, which keeps the tile's shapes within 2 um of its
outline as drawn. Where the ECO's router moved wires in that band, the
macro's trace of its GDS found ten shorts from the macro's wires into
the tiles. The stage now fixes every net with wires in the band
(2,438 of them), keeps new cells and new global routes out of it, and
reads each value from a net outside the band where one carries it. Only
two nets, a decode of tap writes and the inverse of bit 5 of ``f``,
which no net outside the band carries, still change there, in 24 shapes
of the tile's abstract near its bottom edge.

4. Settled Phase Error
======================

The bench run ``phase_error`` of the tile's whole sign-off in the clean
run (``phase-error-2``) plays case ``cfo`` bit-exactly against the 1.1
model and measures each tile's mean phase error over symbols 6000 to
11919. Every tile now settles within 0.07 step, against -5.46 to -6.46
steps on release 1.0, with the spread unchanged. The model test gives
the same figures.

.. table:: Settled phase error on release 1.0 and 1.1 (phase steps)

   ====  ======  =========  ==========  =========  ==========
   Tile  Offset  1.0 mean   1.0 spread  1.1 mean   1.1 spread
   ====  ======  =========  ==========  =========  ==========
   0     0       -6.46      32.43       -0.02      31.91
   1     0.01    -6.36      31.84       -0.01      31.24
   2     -0.012  -6.15      31.77       +0.07      31.36
   3     0.3     -5.80      31.21       -0.01      30.54
   4     1.5     -5.89      31.07       +0.02      31.14
   5     2.5     -6.01      31.15       0.00       31.05
   6     -2.4    -5.46      31.43       +0.01      31.33
   7     3.7     -5.63      30.95       0.00       30.68
   8     0       -6.41      32.06       +0.02      32.09
   9     0.01    -5.74      31.55       -0.02      30.93
   10    -0.012  -5.72      31.56       +0.01      30.91
   11    0.3     -6.03      31.39       -0.03      30.94
   12    1.5     -6.00      30.94       -0.01      30.95
   13    2.5     -6.02      31.01       -0.01      31.09
   14    -2.4    -6.46      31.27       -0.01      31.02
   15    3.7     -6.04      31.49       -0.01      31.30
   ====  ======  =========  ==========  =========  ==========

5. Release Runs
===============

Release 1.1 was judged on one build: the clean ``make signoff`` run
``signoff-clean-6`` of commit ``fe07c01``, in a fresh clone with an
empty HOME and an empty build folder, with both record options, 8 jobs
and no manual step. It started at 13:28 UTC and ended with exit 0 after
1 h 41 min. The specification's lock was in reach of the clone, so both
whole sign-off runs compared it. The run first rebuilt the 1.0 layouts
from the committed files; their DEFs have the SHA-256 sums of
``rebuild-1`` (``runs/release_1.rst``, section 5), so the ECO started
from release 1.0's routed tile::

   846e6aca05901f020d5e38935b4d19c4885877d856bd77f4153117991d183349  eq_tile/6_final.def
   8d9aa5488ed9428f40c7a5bbacdc11234cc615ceba593d79d6ecc0ab389b414b  eq_top/6_final.def

The steps of ``make signoff`` then gave:

::

   eco: the phase error test fails on the 1.0 RTL, and only there, as it must
   phase_eco: registers rebuilt      36
   phase_eco: registers added        35, 0 of them copies away from the outline
   phase_eco: cells added            94
   phase_eco: cells reused           1
   equivalence: PASS, eq_tile netlist build/eq_tile_eco/6_final.v
   cells added              242 logic, 96 fill
   cells removed            4 logic, 269 fill
   cells moved              0
   cells to another Vt      7
   cells resized            0
   nets rewired             98, 0 outside the ECO
   eco difference: PASS, 0 faults
   eco difference: bad input rejected as expected
   SIGNOFF PASS eq_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   model comparison of eq_tile: PASS at SS TT FF
   model comparison of eq_top: PASS at SS TT FF
   port reference: PASS, every named register within 1 ps of the nearest to its clock's mean
   reset check: PASS eq_top
   vt share: PASS eq_top all levels, 17.43 % SLVT against at most 28 %
   pin match: PASS eq_tile in build/eco/view/eq_tile/views/eq_tile.lef, 56 pairs at identical offsets on M4, width 60.48
   pin match: PASS eq_top in build/eco/view/eq_top/views/eq_top.lef, 112 pairs at identical offsets on M4, width 549.504
   scan shift: PASS eq_tile, 4 chains
   scan shift: PASS eq_top, 36 chains
   abstract band: PASS, no macro shape within 0.05 um of the new regions on 5 layers in 16 placements
   abstract band: bad input rejected as expected

The record check is not applicable in these two runs because each
wrote its figures to ``runs/signoff.csv`` (16 for the tile, 17 for the
macro) instead of comparing them; the release runs compared them.

The tile's sign-off (``tile-sign-eco-1``) and the macro's
(``top-sign-eco-1``) end as follows.

::

   PASS  frozen       5 of 5 items passed, 43 s
           note: placement: frozen.except allows 4 changes
   PASS  rtl          6 of 6 items passed, 333 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 481 of 8063 compare points rest on 20000 random cycles (u_back_rotate.i_cos[10], u_back_rotate.i_cos[11], u_back_rotate.i_cos[12] and 478 more)
   PASS  drc          3 of 3 items passed, 411 s
           note: the deck ran on 36 of the die's 49 windows; --seed draws others
           note: 34876 markers lie in 7 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 475 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=6240 bench_symbols_per_cycle=16 bench_window_start_ns=728.64
     bench_window_end_ns=3875.2 synth_cells=18380 die_area_um2=3657.8 core_area_um2=3528.4
     cell_area_um2=2617.7 wire_length_um=85747 power_mw=10.361 period_ns=0.714
     setup_slack_ns=0.007406 hold_slack_ns=0.012386 timed_endpoints=10836 exceptions=4
     excepted_endpoints=0
   SIGNOFF PASS eq_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

::

   PASS  drc          3 of 3 items passed, 2123 s
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 326171 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2270 s
   PASS  routing      6 of 6 items passed, 4462 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_cycles=6240 bench_symbols_per_cycle=16 bench_window_start_ns=728.64
     bench_window_end_ns=3875.2 synth_cells=18622 die_area_um2=1.0341e+05 core_area_um2=1.0262e+05
     cell_area_um2=5269.8 wire_length_um=5.081e+05 power_mw=272.67 period_ns=0.714
     setup_slack_ns=0.014979 hold_slack_ns=0.007808 timed_endpoints=29996 exceptions=8
     excepted_endpoints=82 max_delays_ns=0.714
   SIGNOFF PASS eq_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The macro's mutant survivors are the four of release 1.0
(``u_tile_y7.fir_clipped_delay[1]``; a counter's bit 27 and two resets in
control), 96.7% and 85.0%, and the tile's the two of release 1.0
(``theta[8]`` in the live phase read and bit 11 of
``u_control.remaining``), 96.7% and 95.0%.

The figures of release 1.1 against release 1.0 are in the README's
table, each with its run. One cause lies behind most of the changes.
The ECO's incremental routing changed the wires of 72 of the tile's
126 clock nets, the root net among them (extracted capacitance 9.4 fF in
1.0, 11.9 fF in 1.1), so every register of the tile is clocked about
3 ps later from the tile's clock pin (tile clock report at SS: mean
151.3 ps in 1.0, 154.8 ps in 1.1). In flat timing the worst setup path
at SS is the same in both releases, from ``u_tile_y7``'s exchange
register ``u_exchange.xr_dout[13]`` to the macro output ``xr_dout[41]``,
with the same cells and delays; only its launch clock moved. Release
1.0, then 1.1::

                  482.3  482.3   clock network delay (propagated)
                           4.2   slack (MET)

                  485.1  485.1   clock network delay (propagated)
                           1.4   slack (MET)

The 1.0 figures were read again on the same build with the 1.0 layouts
(flat timing of ``top-19`` at SS and the 1.0 tile's clock reports).

On that build, sign-off then ran with ``--release`` at both levels
(``make release``, 8 jobs), and drc ran on the macro with two further
seeds (3 jobs each), beside the release runs.

.. table:: Release runs of 1.1

   ======================  =======  ======  ==============================================
   Run                     Level    Checks  Verdict
   ======================  =======  ======  ==============================================
   ``tile-release-eco-1``  eq_tile  29      SIGNOFF PASS, record 18 of 18 equal
   ``top-release-eco-1``   eq_top   30      SIGNOFF PASS, record 19 of 19 equal
   ``top-drc-seed-1``      eq_top   drc     drc PASS, 0 judged markers in 209 of 1045 windows
   ``top-drc-seed-2``      eq_top   drc     drc PASS, 0 judged markers in 209 of 1045 windows
   ======================  =======  ======  ==============================================

A run with ``--only`` is no sign-off, so the seed runs end in SIGNOFF
PARTIAL with the one check passed::

   PASS  drc          3 of 3 items passed, 2196 s
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 331083 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 2224 s
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 327627 markers lie in 15 rules that stock blocks break too, and are not judged

6. Hand-off
===========

``make handoff`` first ran on the build right after ``make signoff``,
while ``runs/signoff.csv`` held the record that the run had just
written, so its manifest named the tree as changed. The hand-off folder
was then removed and ``make handoff`` ran again once the release runs
had ended and the record file was restored to the commit
(``handoff-4``): all 18 files and the manifest, written at ``fe07c01``
with a clean tree. Its manifest is kept as
``runs/release_1_1_manifest.txt``, a copy of the file that
``make handoff`` wrote, so that a later release compares against it.

::

   manifest: build/eco/view/handoff/MANIFEST, 18 files, commit fe07c01af939 (clean)
   gds cells: FAIL build/eco/view/handoff/eq_top.gds, 2 faults
   lef abstract: PASS eq_top in build/eco/view/handoff/eq_top.lef
   pin match: PASS eq_top in build/eco/view/handoff/eq_top.lef, 112 pairs at identical offsets on M4, width 549.504

As in release 1.0, the GDS check finds the 16 tiles, 8 register files
and the tap store placed, and fails on the two memory cells, which hold
no geometry since the kit has no layout of them; the target therefore
ends with exit status 2 once the manifest is written.

::

   eq_tile                       16    207330    268541     60.480     60.480
   fakeregfile_64x64              8         0         0          -          -
   fakeram_256x64                 1         0         0          -          -

``make handoff-diff`` compared the manifest with release 1.0's, file by
file, against the expected states and reasons in ``eco/handoff_1_1.txt``,
and a copy of the manifest with a changed LEF was rejected
(``make handoff-diff-bad``).

::

   README.rst                equal
   eq_tile.spef              changed   the edited tile's parasitics
   eq_tile.v                 changed   the edited tile's netlist
   eq_top.gds                changed   the 1.0 macro with the edited tile in all sixteen places
   eq_top.lef                equal
   eq_top.spef               equal
   eq_top.v                  equal
   eq_top_FF.lib             changed   written with the 1.1 tile's timing views and netlist
   eq_top_SS.lib             changed   written with the 1.1 tile's timing views and netlist
   eq_top_TT.lib             changed   written with the 1.1 tile's timing views and netlist
   eq_top_clock_latency.txt  changed   clock arrivals over the 1.1 tile's registers, and the build's path in its header
   eq_top_func_FF.sdc        changed   header comment only, which names the 1.1 build's path to the macro's netlist
   eq_top_func_SS.sdc        changed   header comment only, which names the 1.1 build's path to the macro's netlist
   eq_top_func_TT.sdc        changed   header comment only, which names the 1.1 build's path to the macro's netlist
   eq_top_pins.csv           equal
   eq_top_shift_FF.sdc       changed   header comment only, which names the 1.1 build's path to the macro's netlist
   eq_top_shift_SS.sdc       changed   header comment only, which names the 1.1 build's path to the macro's netlist
   eq_top_shift_TT.sdc       changed   header comment only, which names the 1.1 build's path to the macro's netlist
   manifest difference: PASS, 0 faults
   manifest difference: bad input rejected as expected

The hand-off keeps no copy of 1.0's SDCs, only their SHA-256. To read
what changed in them, ``make handoff-1.0`` wrote the 1.0 hand-off again
on the same build (``handoff-5``), and the six SDCs of 1.1 were compared
with it line by line. In all six only line 7 differs, the header
comment's path to the macro's netlist; at SS and FF, in func and shift,
two equal ``set_timing_derate`` lines of a memory also stand in the
other order. No constraint was added, removed or changed. The same
rebuild of the 1.0 hand-off matches release 1.0's manifest in 15 of its
18 files. The GDS differs by its write date, which the GDS header
carries (equal size), and the two TT SDCs differ at equal size; as 1.0's
files are not kept, that difference was not read, and the derate lines'
order is the one difference seen between two writes of the same
constraints. The manifest comparison therefore cannot tell a GDS that
changed from one written again, and the expected reasons of
``eco/handoff_1_1.txt`` name the derate lines' order.

``make handoff-check-sdc`` and ``make handoff-check-sdc-bad`` then ran on
the 1.1 build (``BUILD=build/eco/view``, with the 1.1 tile's views): the
stand-alone SDCs give the same slack as the project's on every timed
port of the routed 1.1 macro, and a copy with one exchange output's
budget raised by 10 ps is caught on that port alone.

::

   sdc match: PASS func SS, 1159 ports, 1075 timed, 4292 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: PASS func FF, 1159 ports, 1075 timed, 4292 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: PASS shift SS, 1159 ports, 1147 timed, 4584 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: PASS shift FF, 1159 ports, 1147 timed, 4584 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: FAIL func SS, bad SDC, 2 faults, 1159 ports, 1075 timed, 4292 slacks compared, largest difference -10.0000 ps at xr_dout[5] setup_rise
   sdc match: bad SDC rejected as expected

The clock latency report gives the balancing figure at the ``clk``
reference register as 434.0 ps at SS, 329.1 ps at TT and 274.9 ps at
FF, as in release 1.0, since the reference register is one of the
macro's own.

7. Not Run
==========

The 1.1 hand-off views were not read by a chip-level flow. No GDS of the
memories was merged, since the kit has none. The 1.0 clock
reports, flat timing at SS and hand-off that the comparisons above use
were made on the build of ``signoff-clean-6`` after the release runs,
from the 1.0 layouts that ``make signoff`` had built there; the other
1.0 flat figures (TT, FF, the abutted copies) come from ``top-19`` as
the README gives them.
