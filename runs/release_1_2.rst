.. ======================================================================
.. release_1_2.rst
.. Exact frequency fraction and release 1.2
.. ======================================================================

=================================================
Run Record: Exact Frequency Fraction, Release 1.2
=================================================

1. Fault
========

Release 1.1 settles within 0.07 phase step on case ``cfo``, which runs at
``mu_freq`` 8 alone. Its frequency fraction keeps 6 bits of
``64 * pd >> mu_freq`` and rounds the rest half up, which is exact only
while ``pd / 2**mu_freq`` has no bits below 1/4096 step, up to
``mu_freq`` 10 in 16QAM and 11 in QPSK. The frequency register
integrates its input, so the ties that round up leave a bias that only a
standing detector output cancels. At ``mu_freq`` 15 the six bits are too
coarse for the detector's small outputs, and the error settles anywhere
in a band of either sign.

The patch ``eco/phase_settle_test.patch`` adds four cases and bench
runs, each format at the lowest ``mu_freq`` at which the loop settles
and at 15, on a line whose only impairment is noise (section 4). On the
1.1 RTL both runs at ``mu_freq`` 15 fail on every tile and the two at
the lowest ``mu_freq`` pass. ``make eco-fault-1-1`` repeats this in
every ``make signoff`` and in the test command, and fails unless these
two runs alone fail, on the bar. ``make eco-fault-1-1-bad`` runs the
same check on the mended tree, where it must fail.

2. Change
=========

``eco/freq_fraction.patch`` widens the frequency fraction to 11 bits in
the specification (formats table, sections 3.5 and 3.10), the model,
the scalar model of the tests and the RTL. The detector is a multiple
of 16, so for every ``mu_freq`` from 0 to 15 the fraction holds
``pd / 2**mu_freq`` without rounding, and the rounding bit of 1.1 goes.
The carries keep their registers and delays, so the phase loop keeps
its 6 cycles. The patches apply in order to a copy of the release 1.0
sources: the 1.0 test, the 1.1 change, the new test and this change.

3. ECO Stage
============

The stage of release 1.1 (``flow/eq_tile/phase_eco.tcl``, edits from
``phase_eco.py``) was run again on the routed 1.0 tile with the new
RTL. It now rebuilds 45 registers and adds 44 flops, against 35 in 1.1.
The runs are given below, with the tile's final setup slack at SS from
the flow's report.

.. table:: ECO runs on the routed 1.0 tile

   ====================================================  ========  ==========================================
   Stage of the ECO                                      Setup     Finding
   ====================================================  ========  ==========================================
   1.1 stage, 11-bit fraction                            none      the flop search reached the dont_touch
                                                                   net ``clock_exchange_left``
   clock leaves that are dont_touch skipped              -1.8 ps   rerouted wires of ``net958``
                                                                   (``tap_addr[0]``) slow a 1.0 path
   SLVT twin for cells of paths short of 8 ps            -0.4 ps   the fixed port buffer ``input958`` is
                                                                   left at LVT
   the same, port buffers included                       none      the database refuses a master change
                                                                   of a dont_touch instance
   dont_touch lifted around the change                   +5.7 ps   the clock gate of tap group 3 took
                                                                   SLVT, and its registers' clock moved
                                                                   12.5 ps earlier
   clock gates keep their Vt                             +5.7 ps   first candidate (``6e60f8f``); the
                                                                   abstract band check fails
   M5 blocked over the whole band                        +5.1 ps   406 shorts of the tile's own M5 wires
                                                                   with the blockage; the router stalls
                                                                   and leaves 3 violations
   free M5 tracks of the band blocked, band cells        -3.4 ps   ``rst_n`` to the enable of tap group
   keep their Vt                                                   3's clock gate
   nets of 1.0's setup paths within 20 ps fixed          +6.2 ps   the router moved 35 clock nets, 13 of
                                                                   them with no new connection
   clock nets fixed unless a register joined them        +2.7 ps   flat timing misses setup at SS by 0.1 ps
   exchange output registers to SLVT                     +2.7 ps   final (``ad352fe``)
   ====================================================  ========  ==========================================

The first candidate passed sign-off at both levels but failed the
project's abstract band check (section 5). The router had jogged one
new net, the carry input of a full adder that stands in the band, up
to M5 on a free track of the band, 24 nm beside the macro's M5 wire of
``net2221`` over ``u_tile_x1``, where the check keeps 50 nm. The last
Vt pass had also given four input buffers of the band (``input924``,
``input960``, ``input961`` and ``input963``) their SLVT twin, which put
SLVTN and SLVTP regions into the abstract. The macro routes over the
band on the tracks that the tile leaves free, so the stage now blocks
each free M5 track of the band for the new wires
(``flow/eq_tile/band_keepout.py``, 2,680 blockages one wire wide that
stop 0.1 um short of the tile's own shapes) and keeps the Vt of every
cell in the band. A blockage over the whole band shorted the tile's own
M5 wires there and stalled the router.

Without the buffers' swap the path from ``rst_n`` to the enable of
``u_tap_bank.g_gate[3]``'s clock gate ended at -3.4 ps at SS. The path
is 1.0's, but the router had moved 1.0's wire from ``_20022_`` to the
gate while making way for new wires, and the gate's input net grew from
1.0's 7.1 to 8.0 fF (57.7 to 63.2 ps in the NAND2). The stage now fixes for
the router the wires of every net on 1.0's setup paths within 20 ps at
SS (419 nets, 381 of them with wires), as it fixes the band's. The path
then ended at +6.7 ps (timing of that trial's result at SS). The router
still moved 35 of the tile's 137 clock nets, the root net among them,
although only 22 had gained a flop, so every clock net that keeps its
wire through the stage is fixed too. The worst path of the final stage
at SS is then a new one, from ``tap_addr[2]`` to
``u_phase_loop.theta_fraction[2]``, at +2.7 ps in the flow's report.

Flat timing of that trial missed setup at SS by 0.1 ps, on 1.0's path
from ``u_tile_y7``'s exchange register ``xr_dout[13]`` to the macro
output ``xr_dout[41]``, which had 2.3 ps in the first candidate and 1.4
in 1.1. The register's clock arrived at 486.5 ps against 482.3 in 1.0:
new wires beside the tile's clock nets added their capacitance (the
``clk`` net 8.1 to 8.9 fF, the root 31.1 to 32.3 fF and the leaf of the
register 11.9 to 13.3 fF). The tile's own budgets count from a register
of the same tree, so they do not show it. The 56 exchange output
registers, none in the band, now take their SLVT twin in the last pass.
Flat setup at SS then ends at +5.8 ps on the ``aclk`` crossing, as in
1.0, and flat hold at FF at +8.0 ps. The exchange outputs' hold in the
tile's flow report falls to +1.1 ps at FF, and sign-off's slack group
on the trial tile reads setup +7.6 ps and hold +6.9 ps.

The final stage adds 338 logic cells (44 flops, 139 cells of new logic,
38 buffers that isolate routed nets from the new loads and 117 cells of
repair), removes the same 4 cells as 1.1, and changes the Vt of TBD
routed cells. No routed cell moves or changes size.

4. Settled Phase Error
======================

The four new cases use the line of ``cfo`` at an SNR of 30 dB, with
frequency offsets of +-0.77, +-0.5, +-0.3 and +-0.01 phase steps per
symbol, a preamble of 2,048 symbols and the taps frozen. The slow pole
of the loop has a time constant of about ``2**(mu_freq - mu_phase + 6)``
symbols. At ``mu_freq`` 15 ``mu_phase`` is 7, so that constant is 16,384
symbols and the error is measured over symbols 70,000 to 88,119. At
the lowest ``mu_freq`` (2 in QPSK and 3 in 16QAM, ``mu_phase`` 4) it is
measured over symbols 2,000 to 20,119.

Below these settings the loop does not settle. In model runs of the
settle line at ``mu_freq`` 0 and 1, with every ``mu_phase`` from 0 to 15,
the spread of the phase error is 256 to 296 steps in QPSK and 183 to 185
in 16QAM, which is the spread of an unlocked loop, and at ``mu_freq`` 2
in 16QAM some tiles do not lock. The frequency path is then too fast for
the loop's delay of six symbols. This is not a matter of the fraction.

The bench runs of the tile's whole sign-off (``phase-error-4``, as ``phase-error-3``) give the
figures below for release 1.2, and ``make eco-fault-1-1`` those for
release 1.1, over every tile. Model and RTL print the same figures, as
the bit-exact match of the soft outputs requires.

.. table:: Settled phase error on release 1.1 and 1.2 (phase steps)

   =====================  ========  =================  =================  ===========
   Case                   mu_freq   1.1 means          1.2 means          1.2 spread
   =====================  ========  =================  =================  ===========
   ``cfo`` (QPSK)         8         -0.03 to +0.07     -0.03 to +0.07     30.5 to 32.1
   ``settle_qpsk_low``    2         -0.01 to +0.01     -0.01 to +0.01     20.1 to 20.8
   ``settle_qpsk_high``   15        -42.80 to +25.45   -0.24 to +0.35     16.2 to 16.6
   ``settle_qam16_low``   3         -0.47 to +0.30     -0.47 to +0.30     26.2 to 27.7
   ``settle_qam16_high``  15        -20.80 to +18.90   -0.35 to +0.19     21.9 to 22.4
   =====================  ========  =================  =================  ===========

The model tests of the 1.2 tree pass, ``test_settled_phase_error_range``
among them. ``test_case_limits`` bounds the generated cases at 64 MiB,
since the four new cases hold 49 MB of the tree's 54 MB; the first
candidate still carried 1.0's bound of 8 MiB and failed it. On the 1.1 tree
``test_settled_phase_error_range`` fails on all 32 tiles of the two
cases at ``mu_freq`` 15.

Model runs beside the cases found one more weakness. In 16QAM at
``mu_freq`` 15, a tile whose carrier has no frequency offset at all
settled -1.38 steps off (``mu_phase`` 7) in one of six draws
(``loop-probe-2``). Further model runs (``loop-probe-3``) show a
standing bias, not the loop's slow wander: in one draw the mean is
-1.718 step over every window from 2,000 to 324,000 symbols, and its
spread falls as the square root of the window. The bias follows where
the standing phase lies against the I and Q axes, with a period of
about 48 steps, up to 2.65 steps within about 100 steps of an axis, and
within 0.4 step beyond 128. Split into its parts, the error comes from
the rounding of the soft output, ``rnd(p, 10)``, which the noise no
longer dithers near an axis (-3.90 steps, -9.56 on the inner points),
while the table's rounding is a rotation that the loop absorbs and the
detector shows no dead zone. The detector weights points by their
amplitude, so the loop cancels the outer points' error and the inner
points' remains in the mean. QPSK and offsets of 0.002 step per symbol
or more stay within the bar. No case covers a zero offset, and the
mend would change the RTL, so the weakness is listed in the README.

Model runs of ``loop-probe-4`` set where section 3.10 holds. With
every carrier's start phase within 0.2 rad of an axis, 16QAM at
``mu_freq`` 8, ``mu_phase`` 5 and adaptation off left 31 of 64 tile
means beyond one step at offset 0 (-2.32 to +2.65), none at 0.002 step
per symbol (within 0.99) and none at 0.005 (within 0.36). With
adaptation on at an offset of 0.77 step per symbol and ``mu_phase`` 4,
the joint tap and phase loop slips in bursts, and 15 of 64 means over
9,000 symbols lay beyond one step at ``mu_freq`` 3, with 1 to 5 in 128
to 192 at ``mu_freq`` 4 to 8. At ``mu_phase`` 5 none did. Section 3.10
now gives both limits, an offset below 0.005 step per symbol in 16QAM
and ``mu_phase`` 5 or more in 16QAM with adaptation on. The RTL, the
model and the cases do not change.

.. table:: Tile means of ``loop-probe-4`` beyond one step (16QAM)

   ========================================  ==============  ========  ================
   Setting                                   Offset          Symbols   Beyond one step
   ========================================  ==============  ========  ================
   adaptation off, ``mu_phase`` 5, mf 8      0, near axis    18,000    31 of 64
   adaptation off, ``mu_phase`` 5, mf 8      0.002           18,000    0 of 64
   adaptation off, ``mu_phase`` 5, mf 8      0.005           18,000    0 of 64
   adaptation on, ``mu_phase`` 7, mf 15      0, near axis    18,000    0 of 64
   adaptation on, ``mu_phase`` 4, mf 3       0.77            9,000     15 of 64
   adaptation on, ``mu_phase`` 4, mf 3       0.77            200,000   4 of 32
   adaptation on, ``mu_phase`` 4, mf 4 to 8  0.77            9,000     8 of 512
   adaptation on, ``mu_phase`` 5, mf 3 to 5  0.77            9,000     0 of 512
   adaptation off, ``mu_phase`` 4, mf 3      0.77            9,000     0 of 64
   ========================================  ==============  ========  ================

``mf`` is ``mu_freq``, and offsets are in phase steps per symbol.

5. Release Runs
===============

The first candidate, ``6e60f8f``, ran ``make signoff`` in a fresh clone
with an empty HOME and an empty build folder and both record options
(``signoff-clean-7``). It ended after 3 h 43 min with exit 2, on the
abstract band check alone: SIGNOFF PASS at both levels
(``tile-sign-eco-2``, ``top-sign-eco-2``), but a new M5 region of the
tile's abstract lay 0.024 um beside the macro's M5 wire of ``net2221``
over ``u_tile_x1``, within the halo of 0.05 um, and the new SLVTN and
SLVTP regions of the band have no GDS layer in the check (section 3).

The second candidate, ``ad352fe``, ran the same way
(``signoff-clean-8``). The tile's whole sign-off failed on ``sdc``
alone (``tile-sign-eco-3``, 27 passed)::

   FAIL  sdc   input_delay/func: cfg_adapt, cfg_format, cfg_mu_freq[0] and 90 more:
               [0.001763, 0.3588] ns against the mean clock arrival at TT
               (min at most 0, max at least 0.357)

The per-corner reference registers of the tile's port budgets had been
named on release 1.0's tile (means 143.6, 103.6 and 81.8 ps at SS, TT
and FF), and the ECO'd tile's means are 154.0, 110.8 and 87.2 ps.
``1b3e4d3`` names them anew with ``make port-reference-eq_tile`` on the
parasitics of that run; the layout stages keep their own register, so
the layout does not change, and the rebuilt LEF, GDS and Liberty views
of the tile are byte-identical. The tile's whole sign-off of
``1b3e4d3`` on the same build (``tile-sign-eco-4``, from a clone of
that commit) passed, and was moved by hand into the folder
``eq_tile_eco_record`` that the macro's sign-off reads for the tile's
power and verdict, while the macro's sign-off ran::

   SIGNOFF PASS eq_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  ir           drop/VDD 0.083 % (at most 0.5), drop/VSS 0.0796 %
   PASS  mutants      96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent); control 95 %
   figures: power_mw=10.43 setup_slack_ns=0.006338 hold_slack_ns=0.006945

Sign-off's own mutant proof classed the back rotation's bit 7 as
equivalent in this run, while ``tile-sign-eco-3`` and ``-2`` left it a
survivor; ``make check-mutant-back-rotate`` proves it in both cases.

The macro's whole sign-off of ``signoff-clean-8`` (``top-sign-eco-3``)
passed every check but ``levels``, which had read the tile's failing
run before it was replaced. A run of ``levels`` alone from the clone of
``1b3e4d3`` passes (``top-levels-1-2``, SIGNOFF PARTIAL). A whole macro
sign-off of ``1b3e4d3`` was not run in that round, so that run ends in
SIGNOFF FAIL::

   SIGNOFF FAIL eq_top_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       build/signoff_runs/eq_tile_eco_record/report.json says FAIL
   PASS  power        278.1 mW on the workload at TT; each eq_tile counts with the 10.43 mW of its own run
   PASS  ir           drop/VDD 1.0763 % (at most 2), drop/VSS 1.0643 %
   PASS  drc          the deck ran on 209 of the die's 1045 windows
   PASS  routing      0 of 47715 signal nets open, 0 violations (10096 s)
   figures: power_mw=278.12 setup_slack_ns=0.016784 hold_slack_ns=0.007808

The own checks ran at ``1b3e4d3`` on a copy of the build
(``own-checks-1-2``): model comparison (worst tile arc 3.40 ps at SS,
3.81 ps at TT; macro 2.38 ps), reference (every register within 0.01
ps of its mean), reset, SLVT share (tile 18.88%, all levels 17.96%), pin
match, scan shift through all 4 and 36 chains, the abstract band check
with its bad input and the mutant proof with its bad input all pass.
Flat timing of ``signoff-clean-8`` gives setup +5.8 ps at SS and hold
+8.0 ps at FF. The macro's drc passed in two more draws of 209 windows
(seeds 1 and 2, ``top-drc-seed-5`` and ``-6``), run on the trial build
whose tile DEF and views are byte-identical to those of
``signoff-clean-8``. The tile's release run at ``1b3e4d3`` (``--release``, 4 jobs, beside the
macro's sign-off) gave SIGNOFF PASS with 29 checks and the record 18 of
18 equal (``tile-release-eco-3``).

The third run, of ``92944bd``, whose design, constraint and flow files
are those of ``1b3e4d3``, ran ``make signoff`` the same way
(``signoff-clean-9``) and ended after 1 h 51 min with exit 0. Both
whole sign-offs pass, the macro's reading the tile's passing run of the
same make::

   SIGNOFF PASS eq_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  levels       1 of 1 items passed
   PASS  routing      6 of 6 items passed, 4489 s

The figures of both records equal those committed from ``tile-sign-eco-4``
and ``top-sign-eco-3``, and the ECO'd tile's routed netlist equals
release 1.2's by SHA-256. The own checks, the abstract band check and
the mutant proof pass in the same run, each with its bad input
rejected. The tile's flow report now gives +1.3 ps at SS on the path
from ``tap_addr[2]``, against +2.7 ps in section 3, because its port
budget counts from the reference register named anew at ``1b3e4d3``;
sign-off gives +6.3 ps in both runs. The tile's release run on that
build gave SIGNOFF PASS with 29 checks and the record 18 of 18 equal
(``tile-release-eco-4``), and the macro's gave SIGNOFF PASS with 30
checks and the record 19 of 19 equal (``top-release-eco-1``)::

   SIGNOFF PASS eq_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed
   PASS  routing      6 of 6 items passed, 4567 s

A second clean ``make signoff``, of ``166297f`` (``signoff-clean-10``),
whose frequency fraction patch carries the corrected words of section
3.10, ended with exit 0 after 1 h 49 min: SIGNOFF PASS at both levels
(routing check 4324 s), every recorded figure equal, the ECO'd tile's
netlist equal by SHA-256, and every other step passing.

6. Hand-off
===========

``make handoff`` at ``1b3e4d3`` with a clean tree, on the copy of the
build, wrote the 18 files and their manifest (``handoff-1-2``, kept as
``runs/release_1_2_manifest.txt``). The lef abstract and pin match
checks pass, and gds cells fails on the memories' empty cells, as in
every release. ``make handoff-diff`` against release 1.0's manifest
passes with 0 faults: LEF, macro netlist and parasitics, pin plan and
README equal, the other files changed for their listed reasons; its bad
input is rejected.

``make eco-handoff`` and ``make handoff-diff`` at ``92944bd`` on a copy
of the build of ``signoff-clean-9`` (``handoff-1-3``) give the same
checks, and 15 of the 18 files equal release 1.2's manifest by SHA-256.
The GDS differs by its date header. The func and shift SDC at SS differ
at equal size; the listed reason for them is the writer's order of two
equal derate lines of a memory, which could not be confirmed line by
line, since the earlier files were not kept.

7. Not Run
==========

- A keep-out for the new wires beside the tile's clock nets, which
  would avoid their coupling (section 3).
