.. ======================================================================
.. function_1.rst
.. First bench, coverage and mutation runs
.. ======================================================================

=================================================
Run Record: Bench, Coverage, Mutants (function-1)
=================================================

The first sign-off runs of the function checks at the top level
(``--only lock,design,bench,coverage`` and ``--only mutants``) were made
after the testbench landed.

Bench. Two of eleven runs failed on the RTL. ``test=reset_clk`` showed a
store read that was accepted while ``rst_n`` held the ``clk`` logic in reset
and answered OKAY after it, because it waited behind a refused write and
reached the ``clk`` domain only after the reset::

   ERROR qpsk_train_dd cycle 1797: store read during rst_n (accepted at
   cycle 1732, rst_n released at 1776) answered 0, expected SLVERR

The AXI slave now marks every access whose last transfer it takes while
the ``clk`` logic is in reset and answers it with SLVERR once the reset
ends. ``test=reset_axi`` expected READY to stay low after
``s_axi_aresetn`` while a store read waited for a ``clk`` domain that was
itself in reset. The interface cancels a request that the ``clk`` domain
has not taken, so the check was corrected to that rule, and a read made
after the cancellation must end with SLVERR once ``rst_n`` ends.

Mutants. The first mutation run stopped before any mutant, because the
RTL as the sign-off's SystemVerilog reader elaborates it missed the bench
from symbol 11 on::

   error run: with no mutant on, run test=case,case=qpsk_train_dd of
   eq_top_tb does not pass on the RTL as Yosys reads it

A comparison of one tile as each reader elaborates it, over 3,000 random
cycles, found the first difference in the tile's coefficients and then in
its phase. A size cast around ``tap >>> 10`` in the tap narrowing and type
casts around ``freq >>> 6`` and single bits in the phase update were read
differently. Both were rewritten with full-width shifts and widening by
concatenation, after which both readings agree.

.. table:: Results

   ==========================  ===============  ===============
   Figure                      Before           After
   ==========================  ===============  ===============
   Bench runs passing          9 of 11          11 of 11
   Bench time (11 runs)        3.3 s            3.3 s
   Throughput (workload)       16.000           16.000
   Line coverage               not run          98.5%
   Branch coverage             not run          97.5%
   Mutants, all modules        not run          passed
   Mutants, control logic      not run          passed
   Surviving mutants           not run          8
   Mutation run time (-j 4)    217 s to error   955 s
   ==========================  ===============  ===============

The eight survivors are in the phase capture of the first held cycle, the
FIR saturation event, the late-marker status of one column, the SLVERR
answer of a ``clk``-domain read, bit 27 of a 32-bit counter, and two
resets whose effect no port shows. Each gets a better test, or a written
reason where no test at the ports can reach it.
