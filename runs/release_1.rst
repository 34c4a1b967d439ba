.. ======================================================================
.. release_1.rst
.. Release 1.0: clean build, release runs and hand-off views
.. ======================================================================

==========================
Run Record: Release 1.0
==========================

1. Build
========

Release 1.0 was judged on one build: the clean ``make signoff`` run
``signoff-clean-3`` of commit ``e1ef8a5``, in a fresh clone with an
empty HOME and an empty build folder, with no record option and no
manual step. Since ``fea96b4`` (the commit of ``signoff-clean-2``) that
commit changed no RTL, constraint, layout stage or sign-off
configuration, only the post-process of the macro's abstract, the
hand-off rules, the sign-off job count, the ``release`` target and
documents. Commit ``e1ef8a5`` is release 1.0. No tag is kept in the
repository, so the commit names the release; the commits after it add
only this record and documents.

``signoff-clean-3`` started at 19:42 UTC and ended with exit 0 after
3 h 40 min. It rebuilt the tile and the macro through GDS and views,
and both whole sign-off runs passed with every recorded figure equal to
``runs/signoff.csv`` (record check 18 of 18 for the tile, 19 of 19 for
the macro): ``tile-sign-13b`` with 27 checks passed and the lock check
not applicable, since the lock was out of reach of the clone when it
started, and ``top-sign-19b`` with 30 passed. A whole tile run with the
lock in reach counts 28 (``tile-release-15``, and ``tile-sign-13c`` on a
rebuild of ``e1ef8a5``). Flat timing, the model comparison, the reference check, the
four-state reset, SLVT share, pin match and scan shift through all 36
chains passed in the same run, with the figures that the README gives
for ``top-19`` and ``signoff-clean-2``: flat setup +4.2 ps at SS, hold
+10.3 ps at FF, crossings +5.8 and +11.5 ps, two abutted copies +99.2 ps
setup at SS and +124.5 ps hold at FF, SLVT 17.00% over all levels, model
comparison worst 3.11 ps (tile, TT) and 2.14 ps (macro, SS).
``make handoff`` followed on that build, then ``make handoff-check-sdc``
and ``make handoff-check-sdc-bad``.

The release runs ran beside ``make signoff`` on the same build, each
once its level's layout was complete: the tile's while the macro's
flow ran, the macro's while the macro's whole sign-off ran. Neither
writes into the layouts. From the tile's release run on, the
specification's lock was in reach of the clone, so every run after it
compared the lock; the tile's sign-off in ``make signoff`` had started
before and reports the lock as not applicable.

An earlier attempt on the build of ``signoff-clean-2`` passed the tile's
release run (``tile-release-14``) and wrote the hand-off views
(``handoff-1``, with the same check results as below). A stop of the
machine ended its macro release run and later removed that build, so
the release was judged again, whole, on the build above.

2. Release Runs
===============

Sign-off ran with ``--release`` at both levels, the tile with 6 jobs and
the macro with 7. Both passed, and the record check found every figure
equal to ``runs/signoff.csv``.

.. table:: Release runs

   ===================  =======  ======  ============
   Run                  Level    Checks  Verdict
   ===================  =======  ======  ============
   ``tile-release-15``  eq_tile  28      SIGNOFF PASS
   ``top-release-1``    eq_top   30      SIGNOFF PASS
   ===================  =======  ======  ============

The last lines of each report read as follows.

::

   figures: bench_cycles=6240 bench_symbols_per_cycle=16 bench_window_start_ns=728.64
     bench_window_end_ns=3875.2 synth_cells=18591 die_area_um2=3657.8 core_area_um2=3528.4
     cell_area_um2=2585.5 wire_length_um=83006 power_mw=10.136 period_ns=0.714
     setup_slack_ns=0.010048 hold_slack_ns=0.012522 timed_endpoints=10696 exceptions=4
     excepted_endpoints=0
   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

   PASS  drc          3 of 3 items passed, 5984 s
           note: the deck ran on 209 of the die's 1045 windows; --seed draws others
           note: 325565 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6207 s
   PASS  routing      6 of 6 items passed, 10007 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_cycles=6240 bench_symbols_per_cycle=16 bench_window_start_ns=728.64
     bench_window_end_ns=3875.2 synth_cells=18622 die_area_um2=1.0341e+05 core_area_um2=1.0262e+05
     cell_area_um2=5269.8 wire_length_um=5.081e+05 power_mw=272.66 period_ns=0.714
     setup_slack_ns=0.012127 hold_slack_ns=0.007808 timed_endpoints=29996 exceptions=8
     excepted_endpoints=82 max_delays_ns=0.714
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The macro's mutant survivors are the four of the record: one of 30 in
the whole design (``u_tile_y7.fir_clipped_delay[1]``) and three of 20 in
control (a counter's bit 27 and two resets), 96.7% and 85.0% against
the bars of 26 of 30 and 14 of 20. Their reasons are in
``tb/README.rst``.

3. Hand-off Views
=================

``make handoff`` wrote all 18 files and the manifest at ``e1ef8a5`` with
a clean working tree (``handoff-2``). The checks of the views read as
follows.

::

   manifest: build/handoff/MANIFEST, 18 files, commit e1ef8a5618be (clean)
   gds cells: FAIL build/handoff/eq_top.gds, 2 faults
   lef abstract: PASS eq_top in build/handoff/eq_top.lef
   pin match: PASS eq_top in build/handoff/eq_top.lef, 112 pairs at identical offsets on M4, width 549.504

The GDS check finds the 16 tiles, 8 register files and the tap store
placed, but the two memory cells hold no geometry, because the kit has
LEF and Liberty views of them and no layout. The target therefore ends
with exit status 2 once the manifest is written. This is the one open
item of the hand-off.

::

   eq_tile                       16    200286    261863     60.480     60.480
   fakeregfile_64x64              8         0         0          -          -
   fakeram_256x64                 1         0         0          -          -

The LEF check found the outline equal to the DEF's die, 1159 signal pins
(224 shapes on M4 and 935 on M5), obstructions on M1 to M9, and ``VDD``
and ``VSS`` each with 23 shapes on M8 and 82 on M9. The pin plan lists
the 1159 signal pins, 647 on the bottom edge, 288 on the top and 112 on
each short edge.

The stand-alone SDCs gave the same slack as the project's on every timed
port of the routed macro, and a copy with one exchange output's budget
raised by 10 ps was caught on that port alone.

::

   sdc match: PASS func SS, 1159 ports, 1075 timed, 4292 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: PASS func FF, 1159 ports, 1075 timed, 4292 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: PASS shift SS, 1159 ports, 1147 timed, 4584 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: PASS shift FF, 1159 ports, 1147 timed, 4584 slacks compared, largest difference +0.0000 ps, limit 0.1 ps
   sdc match: FAIL func SS, bad SDC, 2 faults, 1159 ports, 1075 timed, 4292 slacks compared, largest difference -10.0000 ps at xr_dout[5] setup_rise

The model comparison of ``make signoff`` read the views that the
hand-off copies, and passed at every corner.

::

   model comparison: PASS, eq_tile SS: 980 arcs within 10.0 ps (worst -1.75 ps)
   model comparison: PASS, eq_tile TT: 980 arcs within 10.0 ps (worst 3.11 ps)
   model comparison: PASS, eq_tile FF: 980 arcs within 10.0 ps (worst -1.36 ps)
   model comparison: PASS, eq_top SS: 4288 arcs within 10.0 ps (worst -2.14 ps)
   model comparison: PASS, eq_top TT: 4288 arcs within 10.0 ps (worst -1.83 ps)
   model comparison: PASS, eq_top FF: 4288 arcs within 10.0 ps (worst -1.50 ps)

The clock latency report gives the balancing figure at the ``clk``
reference register as 434.0 ps at SS, 329.1 ps at TT and 274.9 ps at FF,
the same as ``handoff-1``.

4. Not Run
==========

The hand-off views were not read by a chip-level flow, and no GDS of the
memories was merged, since the kit has none.

5. Rebuild of Release 1.0
=========================

The build of ``signoff-clean-3`` did not survive, so release 1.0 was
rebuilt from its commit on 2026-12-22 as run ``rebuild-1``: a fresh clone
of ``e1ef8a5`` and an empty build folder, the flow of both levels through
GDS and views, then ``make handoff`` (``handoff-3``) and the tile's whole
sign-off (``tile-sign-13c``).

``tile-sign-13c`` gave SIGNOFF PASS with 28 checks passed, the lock among
them, and the record check found all 18 figures equal: setup +10.0 ps at
SS and hold +12.5 ps at FF, as ``tile-sign-13``. The routed files of the
rebuild have these SHA-256 sums, against which later rebuilds of the 1.0
layouts compare.

.. table:: Routed files of rebuild-1

   =====================  ==================================================================
   File                   SHA-256
   =====================  ==================================================================
   eq_tile/6_final.def    ``846e6aca05901f020d5e38935b4d19c4885877d856bd77f4153117991d183349``
   eq_tile/6_final.v      ``73520d93225462384c4218d1da2b82df7d6fc53d41b57e4a42a38ae1a8a3506e``
   eq_tile/6_final.gds    ``cb45f732c65a2ed33fbc82f0c6a52fde9827b5965e6f4d4724a5bb3e3fdef646``
   eq_top/6_final.def     ``8d9aa5488ed9428f40c7a5bbacdc11234cc615ceba593d79d6ecc0ab389b414b``
   eq_top/6_final.v       ``e3dcfc762847659a1bfe922163d5e3ab18ec0b5e77ae91811e426135d70f9e08``
   =====================  ==================================================================

The hand-off manifest of ``handoff-3`` is kept as
``runs/release_1_manifest.txt``, written by ``make handoff`` with a clean
tree at ``e1ef8a5``. The manifest of ``handoff-2`` was not kept, so the
two could not be compared; the hand-off's README and the manifest name
the date of writing, so their sums differ between runs by that alone.
Later releases compare their hand-off against this manifest.

Equivalence, as sign-off judged it, is not one proof throughout.

.. table:: Equivalence of release 1.0

   ======  ==========================================  ==================================================================
   Level   ``equiv``: final netlist against synthesis  ``rtl``: final netlist against the RTL
   ======  ==========================================  ==================================================================
   Tile    proved, every compare point                 7,485 of 7,958 compare points proved; 473 (registers of
                                                       ``u_back_rotate``) rest on 20,000 random cycles
   Macro   proved, every compare point                 proved, every compare point (tiles and memories at their pins)
   ======  ==========================================  ==================================================================

The tile figures are those of ``tile-sign-13c``, the macro's of a run of
the two checks alone on the rebuild (``top-equiv-1``). Both compare with
``scan_en`` held at 0 and leave the scan outputs out.
