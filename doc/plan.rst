.. ======================================================================
.. plan.rst
.. Specification of the Sneezeweed-EQ macro
.. ======================================================================

=====================================
Sneezeweed-EQ Equalizer Specification
=====================================

1. Design
=========

Sneezeweed-EQ is the joint multi-carrier MIMO equalizer of a subcarrier
coherent receiver. One macro, ``eq_top``, equalizes eight Nyquist-spaced
subcarriers in two polarizations at 1.4 GBd, and a chip arrays four copies
abutted on their short edges. Upstream blocks remove dispersion and
polarization rotation. The macro cancels residual crosstalk from the two
spectral neighbours, IQ skew and ISI with a real-valued 6x2 MIMO filter per
carrier and polarization, followed by one-tap carrier phase and frequency
recovery and a QPSK or 16QAM slicer. The taps adapt by LMS, first on a PRBS
preamble and then decision-directed, as in *Real-time MIMO adaptive
equalization with carrier phase recovery* (sections on the real-valued MIMO
structure and the joint LMS and phase update) and *Long-haul coupled 4-core
fiber transmission with real-time MIMO DSP* (section on the real-time
equalizer).

The macro has two hardened levels.

.. table:: Levels

   ========  ===========  ====================================================
   Level     Module       Contents
   ========  ===========  ====================================================
   Tile      ``eq_tile``  one carrier and one polarization, 16 copies
   Top       ``eq_top``   deskew, tap store, AXI4-Lite slave, settings,
                          counters, sample and symbol registers, 16 tiles
   ========  ===========  ====================================================

Tiles are ``u_tile_x0`` to ``u_tile_x7`` (polarization X, lower row) and
``u_tile_y0`` to ``u_tile_y7`` (polarization Y, upper row). The digit is the
carrier. Every tile is instantiated without parameter overrides.

The sizing parameter ``TAPS`` (taps per FIR, 2 to 4) is a parameter of
package ``eq_pkg``.

2. Number Formats
=================

All arithmetic is two's complement. Two operators are used in every
narrowing.

.. table:: Narrowing operators

   ==============  =========================================================
   Operator        Definition
   ==============  =========================================================
   ``rnd(v, s)``   ``floor((v + 2**(s-1)) / 2**s)`` for s >= 1, ``v`` for
                   s = 0 (round half up)
   ``sat(v, n)``   ``v`` clamped to ``[-2**(n-1), 2**(n-1)-1]``
   ==============  =========================================================

Every narrowing of the datapath is ``sat(rnd(v, s), n)``. The one exception
is the phase, which is an angle and wraps modulo 4096.

.. table:: Formats

   ===================  =====  ===========================================
   Quantity             Bits   Scale
   ===================  =====  ===========================================
   sample               7      integer, signed
   tap                  16     1.0 = 16384
   FIR tap (used)       6      ``sat(rnd(tap, 10), 6)``, 1.0 = 16
   FIR output           10     ``sat(rnd(acc, 3), 10)``
   table coefficient    10     signed, magnitude at most 511
   soft output          8      ``sat(rnd(p, 10), 8)``
   decision             7      QPSK +-32, 16QAM +-16 and +-48
   error                9      decision minus soft output, no narrowing
   phase detector       15     no narrowing
   phase                12     4096 per turn, wraps
   frequency            16     phase steps of 1/64 LSB per symbol, saturates
   back-rotated error   9      ``sat(rnd(q, 9), 9)``
   ===================  =====  ===========================================

2.1 Sample word
---------------

A carrier's sample word has 56 bits: two T/2 samples, two polarizations, I
and Q. The X half is bits 27 to 0, the Y half bits 55 to 28. Within a
28-bit half, sample 0 is the earlier one and falls on the symbol instant.

.. table:: Half-word fields

   =======  ===========================================
   Bits     Field
   =======  ===========================================
   6:0      I of sample 0, ``x(2n)``
   13:7     Q of sample 0
   20:14    I of sample 1, ``x(2n+1)``
   27:21    Q of sample 1
   =======  ===========================================

``smp_data`` carries carrier ``c`` on bits ``56c+55`` to ``56c``.

3. Tile Datapath
================

Each tile produces one symbol per cycle. Symbol ``n`` is computed from the
window of input word ``n``. All equations below are exact.

3.1 Inputs and window
---------------------

The six real inputs ``j`` are: 0 own I, 1 own Q, 2 left I, 3 left Q, 4 right
I, 5 right Q. Left is carrier ``c-1`` and right is carrier ``c+1``, of the
same polarization. The window of symbol ``n`` holds, for each input, the
``TAPS`` newest T/2 samples ``w[j][t] = x_j(2n+1-t)`` for ``t = 0`` to
``TAPS-1``. Tap ``t = 1`` is the main tap, on the symbol instant.

3.2 FIR bank
------------

There are 12 real FIRs, ``h[k][j][t]``, with output ``k`` (0 = I, 1 = Q) and
input ``j``. The tap's flat index is ``i = (6k + j) * TAPS + t``.

::

   h6[k][j][t] = sat(rnd(h[k][j][t], 10), 6)
   acc[k]      = sum over j, t of w[j][t] * h6[k][j][t]
   y[k]        = sat(rnd(acc[k], 3), 10)

After reset ``h[0][0][1] = h[1][1][1] = 16384`` and every other tap is 0,
so that ``y = 2x`` on the main tap.

3.3 Phase table and rotation
----------------------------

The 12-bit phase ``theta`` is narrowed to the 10-bit index
``phi = rnd(theta, 2) mod 1024``. The quarter-wave table has 256 entries,
``T[a] = floor(511 * sin(pi * (2a + 1) / 1024) + 0.5)``, for ``a = 0`` to
255. With ``q = phi[9:8]``, ``a = phi[7:0]``, ``S = T[a]`` and
``C = T[255 - a]``:

.. table:: Quadrants

   ===  ========  ========
   q    cos       sin
   ===  ========  ========
   0    ``C``     ``S``
   1    ``-S``    ``C``
   2    ``-C``    ``-S``
   3    ``S``     ``-C``
   ===  ========  ========

The rotation removes the phase::

   p_i  = y[0] * cos + y[1] * sin
   p_q  = y[1] * cos - y[0] * sin
   soft_i = sat(rnd(p_i, 10), 8)
   soft_q = sat(rnd(p_q, 10), 8)

3.4 Decision and training symbol
--------------------------------

QPSK decides +32 for ``soft >= 0`` and -32 otherwise. 16QAM decides 48 for
``soft >= 32``, 16 for ``0 <= soft < 32``, -16 for ``-32 <= soft < 0`` and
-48 for ``soft < -32``. Each part is decided alone.

The training symbol comes from a PRBS-15 generator (``x^15 + x^14 + 1``)
with state ``r[14:0]``. One step gives ``b = r[14] ^ r[13]`` and shifts
``r = {r[13:0], b}``. At the start of training ``r = {tile_id, 11'h2AB}``,
where ``tile_id`` is ``c`` for tile ``x<c>`` and ``8 + c`` for tile
``y<c>``. Each symbol takes four steps, giving ``b0`` to ``b3`` in that
order. The sign of I is negative when ``b0`` is 1, and of Q when ``b1`` is
1. In QPSK the magnitude is 32. In 16QAM the magnitude of I is 48 when
``b2`` is 1, else 16, and of Q likewise from ``b3``. The generator steps for
every training symbol and for no other.

The reference symbol ``d`` is the training symbol during training and the
decision otherwise. The error is ``e = d - soft`` in each part.

3.5 Phase and frequency recovery
--------------------------------

::

   pd    = soft_q * d_i - soft_i * d_q
   theta = (theta + rnd(f, 6) + rnd(pd, mu_phase)) mod 4096
   f     = sat(f + rnd(pd, mu_freq), 16)

The update of ``theta`` uses the value of ``f`` before the same update. Both
update once per symbol. While the tile waits for a marker (section 3.8),
``pd`` is taken as 0, so the phase keeps turning at ``f``. After reset
``theta`` and ``f`` are 0.

3.6 Back-rotation
-----------------

The error is turned back by the phase that rotated the same symbol::

   q_i  = e_i * cos - e_q * sin
   q_q  = e_q * cos + e_i * sin
   eb_i = sat(rnd(q_i, 9), 9)
   eb_q = sat(rnd(q_q, 9), 9)

3.7 Tap update
--------------

The taps fall into four update groups by ``i mod 4``. Symbol ``m`` updates
group ``g = (m - m0) mod 4``, where ``m0`` is the first training symbol::

   h[k][j][t] = sat(h[k][j][t] + rnd(eb[k] * w_m[j][t], mu_tap), 16)

where ``w_m`` is the window of symbol ``m`` itself. Taps update only while
adaptation is enabled (``cfg_adapt``), during training and decision-directed
operation, and not while a snapshot holds the tile.

3.8 Sequence of operation
-------------------------

A tile has three states.

.. table:: Tile states

   ===========  =====================================================  ===========
   State        Behaviour                                              sym_valid
   ===========  =====================================================  ===========
   Acquire      waits for a marked symbol, no update, ``pd = 0``        0
   Train        ``cfg_train_len`` symbols from the marked one, taps     0
                and phase from the training symbol
   Track        decision-directed taps and phase                       1
   ===========  =====================================================  ===========

Reset, a warm restart and the retrain command put the tile into Acquire. A
symbol decided in the cycle of a restart does not start training, even when
marked. Any other marked symbol in Acquire is the first training symbol
``m0`` and restarts the PRBS generator.
With ``cfg_train_len = 0`` the marked symbol is already in
Track. Markers in Train and Track change nothing but ``sym_mark``. Only reset
changes the taps, phase and frequency to their reset values.

3.9 Loop latencies
------------------

Symbol ``k`` is filtered with taps that hold the updates of symbols up to
``k - 11`` and rotated with the phase that holds the updates of symbols up to
``k - 6``. These are the loop lengths of section 4, and the reference model
uses exactly these delays.

4. Tile Pipeline
================

Cycle 0 is the cycle in which the window register holds symbol ``n``.

.. table:: Tile pipeline

   ==============  =====  =================================================
   Stage           Cyc.   Work
   ==============  =====  =================================================
   Window          1      own and neighbour samples, ``TAPS`` per input
   FIR             3      products, partial sums, sum, round, saturate
   Phase table     1      in parallel with the last FIR cycle
   Rotate          2      products, sum, round, saturate
   Decide          1      slicer or training symbol, error, state
   Phase update    2      detector, then phase and frequency
   Back-rotate     2      products, sum, round, saturate
   Tap update      2      products and rounding, saturating add
   ==============  =====  =================================================

The phase loop runs from the phase register through table (1), rotation (2),
decision (1) and phase update (2), 6 cycles against the bound of 8. The tap
loop runs from the window register through FIR (3), rotation (2), decision
(1), back-rotation (2) and tap update (2) to the tap in use, 11 cycles
against the bound of 16. No multiplier has an extra stage, because both loops
would lengthen.

4.1 Exchange
------------

Each tile registers its own 28-bit word at its input and copies it into the
edge registers that drive ``xl_dout`` and ``xr_dout``. The receiver captures
``xl_din`` and ``xr_din`` in its own edge registers one cycle later, and the
word enters the window one cycle after that, exactly two cycles after it
left. The own word passes two matching registers. A carrier at the edge of
the chip receives zeros.

5. Top Datapath
===============

Samples enter at the bottom edge. Each carrier's word is registered at the
pins, written into its 64-word delay line and read out with the carrier's
active delay, so that every carrier's marked word reaches the tiles in the
cycle that ``smp_sync`` defines (interface section 4). The deskewed word is
registered and split by polarization. The X half goes to the lower tile of
the column and the Y half, across the lower tile on M6 and M7, to the upper
one, with equal latency. The tiles' symbols are registered in the top strip
under the output pins.

The tap store serves AXI access, snapshot and warm restart (interface
section 5). Settings reach the tiles from ``clk``-domain shadows that load on
the apply command.

6. Clocks and Modes
===================

The macro has two synchronous clocks, which enter at the lower-left corner.

.. table:: Clocks

   =========  ========  ======================================================
   Clock      Period    Domain
   =========  ========  ======================================================
   ``clk``    714 ps    tiles, deskew, tap store, counters, sample and symbol
                        registers, shadows
   ``aclk``   1,428 ps  AXI4-Lite slave and its register file
   =========  ========  ======================================================

``aclk`` is divided off-block from the same source. Each ``aclk`` edge
arrives 0 to 100 ps after the coincident ``clk`` edge at the pins, at every
corner, and the constraints give ``aclk`` that source latency range. Paths
between the clocks are timed as synchronous paths of one ``clk`` period, so
no synchronizer stands between them.

``clk`` runs from the corner as a buffered trunk along the bottom strip to
the centre column, then as an H-tree with its buffers in the channels, to
every tile's clock pin at the middle of the tile's bottom edge and to the
top's register groups at the same latency as the tiles' registers. Columns 0
and 7 are mirror branches. Inside the tile the left and right exchange
groups hang on a symmetric branch pair. Clock cells are LVT, and the trunk
and H-tree run on M6 and M7 at double width and spacing. ``aclk`` is a twin
of the trunk branch that serves the AXI corner.

The insertion budget at SS is derived by segment from the floorplan's
lengths. The routed macro's clock report (run ``top-4``) gives the measured
column, the largest over every register.

.. table:: Insertion budget at SS

   ===========================  ========  ==========  ==========
   Segment                      Length    Budget      Measured
   ===========================  ========  ==========  ==========
   Trunk, corner to centre      275 um    190 ps      112 ps
   H-tree to a tile clock pin   340 um    180 ps      187 ps
   Tile, pin to register        60 um     180 ps      143 ps
   Total                                  550 ps      442 ps
   Limit                                  650 ps      650 ps
   ===========================  ========  ==========  ==========

The H-tree segment is 7 ps over its budget and the tile and trunk are well
under theirs, so the total keeps 208 ps of margin.

Skew is held to 120 ps over every register of the macro. The tile's left and
right exchange groups stay within 10 ps of each other, and the clock pins of
columns 0 and 7 within 15 ps, so the macro's left- and right-edge exchange
registers stay within 30 ps at every corner.

The design is timed in two modes.

.. table:: Modes

   =========  ================================  ============================
   Mode       Case analysis                     Clocks
   =========  ================================  ============================
   ``func``   ``scan_en`` = 0, ``test_mode`` =  ``clk`` 714 ps, ``aclk``
              0                                 1,428 ps
   ``shift``  ``scan_en`` = 1, ``test_mode`` =  every clock 10 ns
              1
   =========  ================================  ============================

Every register is scanned except the synchronizer stages, and every clock
gate is an ``ICGx1`` cell behind the wrapper ``clock_gate`` with its test
enable on ``test_mode``. Each tile has four chains. The top joins chain
``k`` of the two tiles of a column and adds four chains of its own, 36 in
all. The reset synchronizers are bypassed in ``test_mode``.

7. Port Budgets
===============

The macro's budgets are the specification's. They count from the mean clock
arrival at the registers.

.. table:: Macro port budgets

   ==================  ================  =================  ===============
   Ports               Input (min/max)   Output (min/max)   Clock
   ==================  ================  =================  ===============
   ``smp_*``           0 / 285 ps                           ``clk``
   ``sym_*``                             0 / 320 ps         ``clk``
   ``xl_*``, ``xr_*``  0 / 357 ps        -60 / 357 ps       ``clk``
   ``s_axi_*``         0 / 714 ps        0 / 714 ps         ``aclk``
   ``scan_*``,         0 / 357 ps        0 / 357 ps         ``clk``
   ``test_mode``
   every port, shift   0 / 3 ns          0 / 3 ns           every clock
   ==================  ================  =================  ===============

The tile's budgets follow from the top's floorplan. A tile's bottom-edge
inputs come from top registers in the strip or channel below it. The
longest such path, to a Y tile across the X tile on M6 and M7, is about
150 um, so half a period is left to the top on each side. The exchange
budgets leave 350 ps inside each tile, which is the macro's 357 ps less
about 7 ps for the top's wire from the edge tile to the macro edge. Between
two tiles of one row the sender's 350 ps and the receiver's 350 ps leave
14 ps for the 8 um channel, so each tile sees 364 ps outside it. The 60 ps
output hold is kept. At the macro edge each exchange port has a buffer of
its own, which stands in the nearest rows above or below the edge tile's
pin, because the half channels carry wires only.

.. table:: Tile port budgets

   ===========================================  =================  =================
   Ports                                        Input (min/max)    Output (min/max)
   ===========================================  =================  =================
   ``smp_*``, ``cfg_*``, ``tap_*``, ``rst_n``   0 / 357 ps
   ``sym_*``, ``evt_*``, ``tap_rdata``                             0 / 357 ps
   ``xl_*``, ``xr_*``                           0 / 364 ps         -60 / 364 ps
   ===========================================  =================  =================

8. Floorplan
============

The macro is a rectangle of about 3:1. Tiles stand on a column pitch of one
tile width plus one 8 um channel, and the macro leaves half a channel at its
left and right edges, so abutted copies keep the same pitch and the exchange
wires across the abutment are one channel long.

.. table:: Regions, bottom to top

   ============  ===========  ==================================================
   Region        Height       Contents
   ============  ===========  ==================================================
   Bottom strip  about 45 um  a deskew memory and the sample registers under
                              each column, and the tap store, AXI slave,
                              register file, counters and reset synchronizers at
                              the left end
   Channel       8 um         clock trunk, repeaters
   Row X         one tile     ``u_tile_x0`` to ``u_tile_x7``
   Channel       8 um         H-tree buffers, repeaters, reset pipeline
   Row Y         one tile     ``u_tile_y0`` to ``u_tile_y7``
   Top strip     about 6 um   symbol output registers under the output pins
   ============  ===========  ==================================================

A tile is about 64 um square at a starting utilization of 68% by the
plan's estimate, which gives 576 um by 195 um for the macro. The first
synthesis gave 2,396 um2 of cells after the scan swap, so the tile is
60.48 um square (220 rows of 0.27 um and 1,100 sites, with 0.54 um
margins). The column pitch is the tile width plus an 8 um channel, rounded
up to a 0.432 um step of whole sites and M3 to M6 tracks, 68.688 um. The
macro is then 8 x 68.688 = 549.504 um wide and 188.190 um high (row X at
53.136 um above the 45 um bottom strip and an 8 um channel, row Y at
121.680 um, and a 6 um top strip), 103,411 um2 in all, an aspect ratio of
2.92. All tiles are placed R0. Tiles route on M1
to M5, the top on M1 to M7, and M8 and M9 carry only power. The memories'
pins lie on their left edge on M4 and face the logic they serve, with room
for hold buffers beside them.

9. Power
========

The tile's grid has M1 and M2 rails and M5 straps, which are its supply
pins. The top adds M6 and M7 straps that join the tiles' M5 pins, and a
power-only mesh on M8 and M9. The drop limit of 2.5% per rail is shared as
0.5% inside the tile and 2.0% in the top, because the drops add. The top's
analysis is fed at the chip's bumps on M9, one bump per rail every 40 um in
each direction, with the VSS bumps offset by 10 um in x and 20 um in y from
the VDD bumps. Memory
power uses the specification's estimates of 2.0 mW per 64x64 and 2.5 mW per
256x64 memory, and each tile counts at the power of its own run.

The straps of the top are given in the table. Each VDD and VSS strap pair
repeats at the pitch shown, with VDD first. The M8 and M9 straps are placed
from the bump positions, so that every bump lands on a crossing of its own
net's M8 and M9 straps; their pitches are not snapped to the routing tracks,
which would move them off the bumps. The memories draw 6 to 10 mW each
through a few microns of grid, so each has dense M6 and M7 straps of its own
that join M8 directly above it.

.. table:: Supply straps of the top

   =========  ============  ============  ==============================
   Layer      Width         Pitch         Where
   =========  ============  ============  ==============================
   M5         0.216 um      1.344 um      core rows and over memories
   M6         0.288 um      10.8 um       whole macro, across the tiles
   M7         0.544 um      21.6 um       whole macro
   M6         0.288 um      2.7 um        over each memory
   M7         0.544 um      2.16 um       over each memory
   M8         2.0 um        8.0 um        whole macro, along x
   M9         2.0 um        6.667 um      whole macro, along y
   =========  ============  ============  ==============================

Before these straps the top dropped 8.2% on VSS at the deskew memories,
because their current spread sideways on single M6 straps and the VSS bumps
sat between M8 straps. The mesh and memory straps bring the estimate to
1.2% on each rail.
