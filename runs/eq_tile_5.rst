.. ======================================================================
.. eq_tile_5.rst
.. Whole sign-off runs of the routed tile
.. ======================================================================

================================
Run Record: Tile Sign-off Runs
================================

1. Run
======

The tile was built from synthesis to GDS with the grid of run
``tile-4`` and the renamed exchange branch buffers, and signed off whole
with the bench of the top (``eq_top_tb``, which tests every tile where
it stands). A run with ``--only logic,timing,layout,decks`` before it
had found one port whose buffer placement repair had folded into its
loads.

::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_mu_tap[2]

The port nets and their buffers are now under ``set_dont_touch`` from
the moment they are buffered.

2. Findings
===========

The first whole run ended in SIGNOFF FAIL with 24 checks passed. Timing,
clocks, electrical, routing, DRC, LVS, grid, power, drop, bench, gatesim,
coverage, crossings and the equivalence with the synthesized netlist
passed.

::

   FAIL  rtl          fail registers: 203 of 2442 registers' next states differ from the RTL: u_fir.partial[100], ...
   ERROR mutants      with no mutant on, run test=case,case=qpsk_train_dd of eq_top_tb does not pass on the RTL as Yosys reads it
   ERROR record       runs/signoff.csv has no row for eq_tile: run once with --record, and commit it

The rtl and mutants checks read the RTL with Yosys and read_slang, which
sign-extended a bit-select of a signed variable inside a cast to a wider
type. The phase update added ``phase_t'(freq[5])``, the rounding bit of
``rnd(f, 6)``, and got -1 where Verilator, the simulator and synthesis
give +1. A four-line module showed it.

::

   typedef logic [11:0] p_t;  f_t freq (signed);  y2 = p_t'(freq[5]);
   yosys read_slang, freq = 16'hfff7:  y2 = 12'111111111111
   Verilator, the simulator, synthesis:  y2 = 12'000000000001

In the meantime the equivalence checker proved the final netlist equal
to the RTL, and the bench passed on the RTL in Verilator and on both
netlists.

3. Fix
======

The tap narrowing and the phase update were written without casts
around shifts and single bits, in commit ``b24bfd3``. Synthesis of the
new RTL gave the same netlist, bit for bit, and the layout did not
change. The second whole run, with ``--record``, wrote the figures of
the tile into ``runs/signoff.csv``.

4. Results
==========

The second whole run ended in SIGNOFF PASS with 26 checks passed, and
nothing is pending for the tile. Its figures are given below, against
the first sign-off run of run ``tile-3``.

.. table:: Sign-off figures before and after

   ============================  ==============  ==============
   Figure                        tile-3          tile-5
   ============================  ==============  ==============
   Setup slack, func SS          22.9 ps         9.6 ps
   Hold slack, func FF           2.7 ps          9.7 ps
   Output hold slack, FF         30.1 ps         36.9 ps
   Port skew, SS                 11.5 ps         7.0 ps
   Clock latency, SS             138.7 ps        141.2 ps
   Placed cells                  20,376          20,552
   Cell area                     2,557.8 um2     2,577.0 um2
   Utilization                   72.7%           73.2%
   Router and DRC markers        0               0
   Power, workload at TT         not run         10.0 mW
   Drop, worst net               not run         0.09%
   Verdict                       not whole       SIGNOFF PASS
   ============================  ==============  ==============

The drop at the workload's 10 mW leaves the grid of run ``tile-4`` with
a wide margin, and it still holds 0.5% at the 70 mW of the router's
default activity. The shift mode met every check with more than 6.6 ns
of setup slack. Six mutants survived, which the bar allows. The rtl
check rests 473 of 7,958 compare points on random runs.
