.. ======================================================================
.. phase_error_1.rst
.. First settled phase error runs, model and bench
.. ======================================================================

===============================================
Run Record: Settled Phase Error (phase-error-1)
===============================================

Case ``cfo`` gives every carrier its own constant frequency offset, with
the taps frozen and no other impairment. The model test
``test_settled_phase_error`` and the bench run
``+test=phase_error +case=cfo +settle=6000`` measure the mean and spread of
each tile's phase error over symbols 6000 to 11919, and require every mean
within 1.0 phase step. The bar was set before either ran. Both ran on
the release 1.0 sources with the test patch ``eco/phase_error_test.patch``
applied, the bench through sign-off's bench group at both levels
(``--only bench``, 4 jobs). ``make eco-fault`` repeats the bench run and
fails unless this run alone fails, on the bar.

Result. The eleven earlier bench runs pass at both levels. The new run
plays all 11,920 symbols of ``cfo`` bit-exactly on every tile and then
fails the bar on all 16 tiles::

   PHASE tile 0 mean -6.46 spread 32.43 symbols 5920
   ERROR cfo cycle 13226: tile 0: mean settled phase error -6.46 steps, limit 1.0
   BENCH FAIL 16 errors (16 bench, 0 AXI)

The model test fails the same way. Model and RTL print the same figures on
every tile, as the bit-exact match of the soft outputs requires. The
figures are given in the table below.

.. table:: Settled phase error, symbols 6000 to 11919 (phase steps)

   ====  =============  ==========  ============  ========  ==========
   Tile  Offset         Model mean  Model spread  RTL mean  RTL spread
   ====  =============  ==========  ============  ========  ==========
   0     0              -6.46       32.43         -6.46     32.43
   1     0.01           -6.36       31.84         -6.36     31.84
   2     -0.012         -6.15       31.77         -6.15     31.77
   3     0.3            -5.80       31.21         -5.80     31.21
   4     1.5            -5.89       31.07         -5.89     31.07
   5     2.5            -6.01       31.15         -6.01     31.15
   6     -2.4           -5.46       31.43         -5.46     31.43
   7     3.7            -5.63       30.95         -5.63     30.95
   8     0              -6.41       32.06         -6.41     32.06
   9     0.01           -5.74       31.55         -5.74     31.55
   10    -0.012         -5.72       31.56         -5.72     31.56
   11    0.3            -6.03       31.39         -6.03     31.39
   12    1.5            -6.00       30.94         -6.00     30.94
   13    2.5            -6.02       31.01         -6.02     31.01
   14    -2.4           -6.46       31.27         -6.46     31.27
   15    3.7            -6.04       31.49         -6.04     31.49
   ====  =============  ==========  ============  ========  ==========

The twelve bench runs take 4.06 s of simulation at the tile's sign-off
(``rtl_simulation_s``, 0.54 s of it in the new run) and 3.91 s at the
macro's. The bench group took 21 s and 24 s with its build.

Cause. The mean lies near -6 steps on every tile, also on carrier 0,
which has no offset and so no fraction of ``f`` to lose. The offset
therefore does not set the error. In QPSK the detector output ``pd`` is a
multiple of 32, and the frequency step ``rnd(pd, 8)`` rounds the tie at
``pd/32 = 8m + 4`` upward. Such ties come in 9.9% of the settled symbols.
The integrator holds still only where its mean step is zero, which the
upward ties allow only at a mean ``pd/32`` of about -0.5 (-0.45 to -0.54
over the tiles). That mean detector output is the -6 step error, and the
frequency term ``rnd(f, 6)`` carries the difference, 0.46 to 0.54 unit
per symbol above the offset on average.

Variants of the model's loop on the same stimulus separate the two
roundings. The means over the 16 tiles are given below.

.. table:: Mean settled phase error of loop variants (phase steps)

   =============================================  ================
   Loop                                           Tile means
   =============================================  ================
   as specified (the RTL)                         -6.46 to -5.46
   fraction of ``f`` kept in the phase            -6.82 to -5.41
   frequency step rounded half to even            -1.16 to +0.84
   both                                           -0.76 to +0.74
   =============================================  ================

Keeping the fraction of ``f`` alone does not meet the bar. A loop that
does must also keep the frequency step's fraction, or round it without
bias. With the half-to-even rounding the tile means still scatter by up
to 0.76 step, mostly through the random walk of ``f`` over the 5,920
symbols, so that variant leaves the bar of 1.0 step a small margin.
Release 1.1 keeps both fractions in accumulators of their own instead
(run ``phase-error-2``, ``runs/release_1_1.rst``). The variants are not
part of the project.
