.. ======================================================================
.. eq_top_6.rst
.. Macro sign-off: tile cuts in the abstract, exchange output padding
.. ======================================================================

=====================================
Run Record: Macro Sign-off Runs
=====================================

1. Runs
=======

The macro was rebuilt three times (runs ``top-9`` to ``top-11``) on the
tile of run ``tile-8``, whose layout and timing views did not change.
Sign-off's deck judged ``top-9`` alone (``top-sign-9-drc``), and the whole
sign-off judged ``top-11`` (``top-sign-11``). A whole run on ``top-11``
that had read the old pending list was stopped after its ``drc`` check
had failed on the stale row (``top-sign-10``), so that a fresh run could
judge the same layout. Section 4 gives the verdict.

2. Causes and fixes
===================

**V4 spacing at the tiles' edges.** Run ``top-sign-9`` found 105 V4
spacing markers along the tiles' bottom edges. At each, the macro's V4
cut to a tile pin on M5 stood 24 nm from the tile's own V4 cut on that
pin, against 33 nm in the rule, because the tile's abstract kept the
metal of its 2 um edge band but no cut shapes. The views step now adds
every V1 to V4 cut of the routed tile that reaches into the band to the
abstract's blockages (cuts closer than 20 nm joined: 60,737 cuts, 18,795
rectangles). The router then reaches such pins on M5 from outside the
tile. Sign-off's deck found no judged marker on ``top-9`` and ``top-11``.

**Hold padding on the exchange outputs.** On ``top-9`` the hold repair
of the whole macro had put an HB1 and a BUFx2 between 14 exchange output
pins of ``u_tile_y0`` and their port buffers; flat timing missed setup
there by 6.7 ps at SS with 34 ps of hold left at FF. The nets from each
tile's exchange output pin to its port now stay out of every repair, and
the ECO pads them on purpose, one BUFx2 at a time in front of the port
buffer. With no padding (``top-10``) the one-corner report read 1.4 ps of
hold at FF on ``xl_dout[21]`` and flat timing -1.6 ps, while the repair
session, which has SS and FF loaded, read 12.1 ps: it picks another
reference register for the port budgets, whose common clock path with
the tile gives 14 ps more credit. The outputs are therefore mended to
25 ps in the repair session while setup at SS keeps 60 ps (38 buffers on
the lower row in ``top-11``).

3. Results
==========

Flow figures come from the flow's reports, flat timing from
``make top-flat``, sign-off figures from the runs named.

.. table:: Macro before and after

   ================================  ==================  ==================
   Figure                            ``top-8``           ``top-11``
   ================================  ==================  ==================
   Judged DRC markers                105 (top-sign-9)    0 (top-sign-11)
   Router markers, sign-off          0                   0
   Sign-off setup at SS              +11.2 ps            +10.6 ps
   Sign-off hold at FF               +7.2 ps             +7.3 ps
   Flow setup at SS, one corner      -10.9 ps            -9.0 ps
   Flow hold at FF, one corner       +11.5 ps            +9.3 ps
   Flat timing, setup at SS          -7.6 ps             +0.7 ps
   Flat timing, hold at FF           +10.4 ps            +11.2 ps
   Two copies, setup SS / hold FF    +95.8 / +122.1 ps   +99.0 / +120.1 ps
   Insertion at SS                   467.6 ps            466.9 ps
   Skew at SS                        38.8 ps             38.0 ps
   Drop, VDD / VSS                   1.07% / 1.05%       1.07% / 1.05%
   Cells                             45,016              44,980
   ================================  ==================  ==================

4. Verdict
==========

Run ``top-sign-11`` judged layout ``top-11`` (flow of commit
``a4b4e4f``; the DEF and GDS hashes were checked unchanged before the
run) and gave SIGNOFF PASS. The lines that decided it:

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
         pass drop/VDD 1.072 % (at most 2), 7.5 mV at g_column[2].u_deskew.u_line.u_macro
         pass drop/VSS 1.0519 % (at most 2), 7.36 mV at g_column[1].u_deskew.u_line.u_macro
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 209 of the die's 1045 windows; --seed draws others
   PASS  routing      6 of 6 items passed
         pass rules 0 violations
   PASS  levels       1 of 1 items passed
         pass eq_tile build/signoff_runs/eq_tile_record/report.json says PASS
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's figures are recorded in ``runs/signoff.csv``: setup +10.6 ps at
SS (``xr_din[49]`` into ``u_tile_y7``), hold +7.3 ps at FF, 272.6 mW,
511,555 um of wire, clock skew 39.7 ps.

5. Open
=======

The flow's one-corner report reads -9.0 ps at SS on ``xl_dout[37]`` of
``u_tile_y0``, where flat timing reads +7.0 ps and sign-off reads the
outputs met; each timer picks its own reference register for the port
budgets. The model comparison finds one arc per level beyond 10 ps, with
the view the more pessimistic (pending list).
