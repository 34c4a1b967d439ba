.. ======================================================================
.. interface.rst
.. Ports, registers and behaviour at the boundary
.. ======================================================================

===========================
Sneezeweed-EQ Interface
===========================

1. Macro Ports
==============

All ports of ``eq_top`` are listed below. Data ports are sampled and driven
on the rising edge of the clock named.

.. table:: eq_top ports

   ====================  ======  ===  =======  ====================================
   Port                  Width   Dir  Clock    Use
   ====================  ======  ===  =======  ====================================
   ``clk``               1       in            datapath clock, 714 ps
   ``aclk``              1       in            AXI4-Lite clock, 1,428 ps
   ``rst_n``             1       in   async    ``clk`` domain reset, active low
   ``s_axi_aresetn``     1       in   async    ``aclk`` domain reset, active low
   ``smp_data``          448     in   clk      carrier ``c`` on bits ``56c+55:56c``
   ``smp_mark``          8       in   clk      marks carrier ``c``'s reference word
   ``smp_sync``          1       in   clk      chip-wide marker
   ``sym_soft``          256     out  clk      tile ``t`` on bits ``16t+15:16t``,
                                               ``{soft_q, soft_i}``
   ``sym_valid``         16      out  clk      tile ``t`` in Track
   ``sym_mark``          16      out  clk      symbol of a marked word
   ``xl_din``            56      in   clk      from the left neighbour copy
   ``xl_dout``           56      out  clk      to the left neighbour copy
   ``xr_din``            56      in   clk      from the right neighbour copy
   ``xr_dout``           56      out  clk      to the right neighbour copy
   ``s_axi_awaddr``      12      in   aclk     write address
   ``s_axi_awprot``      3       in   aclk     ignored
   ``s_axi_awvalid``     1       in   aclk
   ``s_axi_awready``     1       out  aclk
   ``s_axi_wdata``       32      in   aclk
   ``s_axi_wstrb``       4       in   aclk     byte enables
   ``s_axi_wvalid``      1       in   aclk
   ``s_axi_wready``      1       out  aclk
   ``s_axi_bresp``       2       out  aclk     OKAY (0) or SLVERR (2)
   ``s_axi_bvalid``      1       out  aclk
   ``s_axi_bready``      1       in   aclk
   ``s_axi_araddr``      12      in   aclk     read address
   ``s_axi_arprot``      3       in   aclk     ignored
   ``s_axi_arvalid``     1       in   aclk
   ``s_axi_arready``     1       out  aclk
   ``s_axi_rdata``       32      out  aclk
   ``s_axi_rresp``       2       out  aclk     OKAY (0) or SLVERR (2)
   ``s_axi_rvalid``      1       out  aclk
   ``s_axi_rready``      1       in   aclk
   ``scan_en``           1       in   clk      scan shift enable
   ``test_mode``         1       in   static   clock gates open, reset bypass
   ``scan_in``           36      in   clk      scan chain inputs
   ``scan_out``          36      out  clk      scan chain outputs
   ====================  ======  ===  =======  ====================================

Tile ``t`` is ``u_tile_x<t>`` for ``t`` = 0 to 7 and ``u_tile_y<t-8>`` for
``t`` = 8 to 15. Bits 27 to 0 of each exchange bus belong to row X and bits
55 to 28 to row Y. ``xr_dout[i]`` lies at the same offset and layer as
``xl_din[i]``, and ``xr_din[i]`` as ``xl_dout[i]``. A copy at the edge of
the chip gets zeros on its open exchange inputs.

Scan chains 0 to 31 run through the tiles: chain ``4c + k`` enters
``u_tile_x<c>`` chain ``k``, continues through ``u_tile_y<c>`` chain ``k``
and leaves at ``scan_out[4c + k]``. Chains 32 to 35 are the top's own. The
RTL wires chains 0 to 31 through the tiles' scan ports and ties
``scan_out[35:32]`` low, and the flow stitches the registers into every
chain.

2. Tile Ports
=============

.. table:: eq_tile ports

   ==================  =====  ===  ==========================================
   Port                Width  Dir  Use
   ==================  =====  ===  ==========================================
   ``clk``             1      in   clock, pin at the middle of the bottom edge
   ``rst_n``           1      in   synchronous reset, active low
   ``scan_en``         1      in   scan shift enable
   ``test_mode``       1      in   clock gates open
   ``scan_in``         4      in   scan chain inputs
   ``scan_out``        4      out  scan chain outputs
   ``smp_data``        28     in   own sample half-word
   ``smp_mark``        1      in   marks the reference word
   ``xl_din``          28     in   left neighbour's word
   ``xl_dout``         28     out  own word to the left neighbour
   ``xr_din``          28     in   right neighbour's word
   ``xr_dout``         28     out  own word to the right neighbour
   ``cfg_tile_id``     4      in   PRBS seed, static
   ``cfg_format``      1      in   0 QPSK, 1 16QAM
   ``cfg_adapt``       1      in   tap updates enabled
   ``cfg_mu_tap``      4      in   tap step, ``2**-mu``
   ``cfg_mu_phase``    4      in   phase step
   ``cfg_mu_freq``     4      in   frequency step
   ``cfg_train_len``   16     in   training symbols after a marker
   ``tap_hold``        1      in   holds tap updates, captures phase
   ``tap_addr``        6      in   tap 0 to ``12*TAPS-1``, 48 phase, 49 frequency
   ``tap_we``          1      in   write ``tap_wdata`` to ``tap_addr``
   ``tap_wdata``       16     in   write data
   ``tap_rdata``       16     out  read data, one cycle after the address
   ``tap_restart``     1      in   one-cycle pulse, enter Acquire
   ``evt_sym_err``     1      out  training symbol decided wrongly
   ``evt_sat``         1      out  FIR or rotation saturated
   ``sym_soft``        16     out  ``{soft_q, soft_i}``
   ``sym_valid``       1      out  tile in Track
   ``sym_mark``        1      out  symbol of a marked word
   ==================  =====  ===  ==========================================

A read of tap address 48 returns the phase, zero-extended, and 49 the
frequency. Outside a hold and in the first held cycle these are the live
values. From the second held cycle on they are the values captured in the
first held cycle. A write to 48 or 49 loads the live phase or frequency.
Other addresses beyond the taps read as 0 and ignore writes.

``tap_rdata`` in cycle ``t + 1`` shows the value of cycle ``t``, so a write
in cycle ``t`` is not yet visible there. A written tap is used by the FIR
from cycle ``t + 2``. A write wins over an update of the same tap, or of the
phase or frequency, in the same cycle, and the rest of that update group
still updates. The update group counts every symbol from the first training
symbol, whether or not an update takes place.

The cycle in which the tile samples each input for a symbol, and in which it
signals the symbol's events, is given below. Cycles are counted from the one
in which the symbol's word is at ``smp_data``.

.. table:: When the tile samples its settings and signals events

   ==================================  ============================================  =====
   Port                                Sampled or driven                             Cycle
   ==================================  ============================================  =====
   ``cfg_format``, ``cfg_tile_id``     at the decision of each symbol                9
   ``cfg_train_len``                   when training starts, at the decision of the  9
                                       marked symbol
   ``cfg_mu_phase``, ``cfg_mu_freq``   at the phase detector of each symbol          10
   ``cfg_mu_tap``                      at the gradient of each symbol                12
   ``cfg_adapt``, ``tap_hold``         in the cycle that writes the taps             13
   ``tap_restart``                     at once, and the symbol at the decision in    9
                                       that cycle is already in Acquire. A symbol
                                       decided in the cycle of a restart does not
                                       start training, even when marked.
   ``evt_sym_err``, ``evt_sat``        driven in the cycle in which the symbol's     10
                                       ``sym_soft`` is at the port
   ==================================  ============================================  =====

``evt_sym_err`` is one pulse for each training symbol whose decision differs
from the training symbol in either part. ``evt_sat`` is one pulse for each
symbol outside Acquire in which a FIR output or a soft output saturated.

The tile's latency from ``smp_data`` at its port to ``sym_soft`` at its port
is 10 cycles, and from ``smp_mark`` to ``sym_mark`` the same. The own word
reaches ``xl_dout`` and ``xr_dout`` 2 cycles after ``smp_data``.

3. Register Map
===============

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It holds one
write and one read at a time, takes the write address and data in either
order, and serves one access at a time. Each READY is low from its transfer
until the response of that access is taken. When a write and a read wait
together, the kind that was not served last goes first. Address bits 1 and
0 are ignored. ``WSTRB`` enables each byte of a register. Unmapped addresses
read as 0 and ignore writes, with OKAY. Reserved bits read as 0, and writes
to read-only registers or fields are ignored with OKAY.

Settings are written into the register file on ``aclk`` and take effect in
the ``clk`` domain only when the apply command copies them into the shadow
registers. A read of a setting returns the shadow, which is the value in use.

.. table:: Registers

   ========  ================  ====  ==========  =====================================
   Offset    Name              Acc.  Reset       Fields
   ========  ================  ====  ==========  =====================================
   0x000     ``ID``            RO    0x5E0E0001  identity and version
   0x004     ``COMMAND``       WO    0           bit 0 apply, 1 retrain, 2 snapshot,
                                                 3 warm restart; reads 0
   0x008     ``STATUS``        RO    0           bit 0 store busy
   0x00C     ``REFUSED``       W1C   0           bit ``t``: restart of tile ``t`` refused
   0x010     ``DESKEW_ERR``    W1C   0           bits 7:0 marker early, 15:8 late
   0x014     ``ADAPT``         RW    0x0000A532  bit 0 format, 1 adapt, 7:4 mu_tap,
                                                 11:8 mu_phase, 15:12 mu_freq
   0x018     ``TRAIN_LEN``     RW    0x00000800  bits 15:0 training symbols
   0x01C     ``DESKEW_OVR``    RW    0           bits 7:0 override enable
   0x020+4c  ``DESKEW[c]``     RW    0           bits 5:0 override delay; RO 13:8
                                                 active delay
   0x100+4t  ``ERR_COUNT[t]``  WC    0           training symbol errors, saturating
   0x140+4t  ``SAT_COUNT[t]``  WC    0           saturation events, saturating
   0x800+8w  ``STORE[w]``      RW    none        bits 31:0 low half of word ``w``
   0x804+8w                    RW    none        bits 63:32, high half
   ========  ================  ====  ==========  =====================================

``ADAPT``, ``TRAIN_LEN``, ``DESKEW_OVR`` and ``DESKEW[c]`` bits 5:0 are
settings. ``WC`` counters clear on any write. ``COMMAND`` bits are one-shot.

A write of the low half of a store word is held in a buffer. A write of the
high half writes the whole 64-bit word. A read of the low half reads the
word from the store and holds its high half, which a read of the high half
returns.

3.1 Serving Domain
------------------

Each access is served either on ``aclk`` or by the ``clk`` domain, which
decides its behaviour across a reset (section 6). The domains are listed
below.

.. table:: Serving domain

   ==========================================================  ======
   Access                                                      Domain
   ==========================================================  ======
   read of ``ID``, ``COMMAND`` or an unmapped address          aclk
   write of a setting, ``ID``, ``STATUS`` or an unmapped       aclk
   address
   read of ``STATUS``, ``REFUSED``, ``DESKEW_ERR``, a setting  clk
   or a counter
   write of ``COMMAND``, ``REFUSED``, ``DESKEW_ERR`` or a      clk
   counter
   read or write of ``STORE``                                  clk
   ==========================================================  ======

A write is answered once it has taken effect. An apply has then loaded the
shadows, a clear has been made, and a store word has been written.

A new shadow value reaches the tiles' ``cfg_*`` ports one ``clk`` cycle
after it enters the shadow, also when the shadows take the register file
after ``rst_n``. Counted as in section 5.1, the settings of an apply are in
the shadows from cycle 5 and at the tiles' ports from cycle 6. Section 2
gives the cycle in which a tile samples each of them.

3.2 Commands and Status
-----------------------

A ``COMMAND`` write acts only when ``WSTRB`` bit 0 is set. Bits written
together act in the same cycle. Apply and retrain together restart the tiles
with the new settings, because both reach the tiles in the same cycle.
Snapshot and warm restart together start the snapshot, and the warm restart
is ignored. Retrain acts at once, also while a snapshot or warm restart runs.

A ``REFUSED`` or ``DESKEW_ERR`` bit is cleared by a write of 1 with the
strobe of its byte. A bit that is set in the cycle of its clear stays set.
``REFUSED`` bits are not cleared by a later successful restart.

Each counter has 32 bits and stops at 0xFFFFFFFF. A write to a counter clears
it, whatever its data and strobes. An event that reaches the counter in the
cycle of the clear is counted after it, and the counter then reads 1. An
event that a tile signals in one cycle is in its counter after the third
``clk`` edge.

3.3 Store Access
----------------

``WSTRB`` enables each byte of the write buffer. A write of the high half
updates the enabled bytes of the buffer's high half and writes the whole
buffer to the word. ``rst_n`` clears the write buffer and the held high
half. While a snapshot or warm restart runs, an access to any ``STORE``
address ends with SLVERR and changes neither the store nor the buffers.

3.4 Response Outputs
--------------------

``RDATA`` and ``RRESP`` change only at an ``aclk`` edge at which ``RVALID``
rises, and ``BRESP`` only at one at which ``BVALID`` rises. Each therefore
holds the last response while its ``VALID`` is low. An ``s_axi_aresetn``
reset sets all three to 0 at the edge at which it clears ``RVALID`` and
``BVALID`` (section 6.1).

4. Deskew
=========

Each carrier ``c`` has a 64-word delay line. At every ``smp_sync`` the
measured delay is the number of cycles from the latest ``smp_mark[c]`` to
``smp_sync``, 0 when both come in one cycle. A marker in the cycle of a
``smp_sync`` belongs to that ``smp_sync``. If the latest marker came 64 or
more cycles before, ``DESKEW_ERR`` bit ``c`` (early) is set. If no marker
came since the previous ``smp_sync``, only bit ``8 + c`` (late) is set. In
both cases the active delay keeps its value. Otherwise the measured delay
becomes the active delay, unless ``DESKEW_OVR`` bit ``c`` is set, when the
override delay is used. Every carrier's marked word then reaches its tiles
in the same cycle, a fixed number of cycles after ``smp_sync``, together
with the tiles' ``smp_mark``. Delays 1 to 63 are read from the memory and
a delay of 0 comes from the write-data register through a bypass of equal
latency.

4.1 Timing
----------

Cycle ``u`` counts the cycles in which the pins hold a word. The tiles of
carrier ``c`` receive, 5 cycles after cycle ``u``, the word
``smp_data[c]`` of cycle ``u - d_c(u)`` and, as their ``smp_mark``, the
``smp_sync`` of cycle ``u``. ``d_c(u)`` is the active delay, which takes its
new value in the cycle of ``smp_sync``. The marked word is therefore read
with the new delay, and the word before it with the old one. The latencies
through the top are given below, where ``L_tile`` is the tile's own latency
from its ``smp_mark`` to its ``sym_mark`` (10 cycles, section 2).

.. table:: Latencies

   =============================================  ==================
   Path                                           Cycles
   =============================================  ==================
   ``smp_data`` pins to the tiles' ``smp_data``   5 + ``d_c``
   ``smp_sync`` pin to the tiles' ``smp_mark``    5
   tiles' ``sym_*`` to the ``sym_*`` pins         1
   ``smp_sync`` pin to ``sym_mark`` pins          6 + ``L_tile`` = 16
   ``smp_data`` pins to ``xl_dout``, ``xr_dout``  7 + ``d_c``
   =============================================  ==================

4.2 Rules
---------

The override is used only at a ``smp_sync`` whose marker is valid, so a late
or early marker keeps the active delay also under an override. The error
bits are set whether the override is on or not. A changed override is used
from the first ``smp_sync`` after the write response of its apply command.
``DESKEW[c]`` bits 13:8 read the active delay of the newest word.

While ``rst_n`` is low, markers are ignored. The active delay is 0 after
the reset, and the delay line holds only words from after it. A delay that
reaches a word from before the end of the reset gives an undefined word. A
measured delay never does, because its marker came after the reset, but an
override can in the first 63 cycles.

5. Tap Store
============

The store holds 16 words for each tile, at word ``16t``.

.. table:: Store words of tile t

   ============  ===============================================================
   Word          Contents
   ============  ===============================================================
   0 to 3TAPS-1  taps ``4w`` to ``4w+3`` in bits 15:0, 31:16, 47:32, 63:48
   14            bits 11:0 phase, 31:16 frequency
   15            completion word ``0xC0DE00000000000t``
   ============  ===============================================================

A snapshot takes every tile in turn. For each, it clears the completion word,
holds the tile's tap updates, reads the taps, writes the phase and frequency
captured in the first held cycle, releases the tile and writes the completion
word last. The phase loop keeps running during the hold.

A warm restart takes every tile in turn. A tile whose completion word is
wrong is left alone and its ``REFUSED`` bit is set. Otherwise the taps,
phase and frequency are loaded while the tile is held, and the tile enters
Acquire, so it trains on the next marker before ``sym_valid`` rises again.

An AXI access to the store while a snapshot or warm restart runs ends with
SLVERR and has no effect. A snapshot or restart command while one runs is
ignored.

5.1 Sequences
-------------

Both sequences take the tiles in the order ``x0`` to ``x7`` and then ``y0``
to ``y7``, that is tile 0 to 15. The steps for one tile are listed below.

.. table:: Snapshot of tile t

   ====  ======================================================================
   Step  Action
   ====  ======================================================================
   1     write 0 to word 15
   2     raise ``tap_hold``, and wait 4 cycles
   3     read taps 0 to ``12*TAPS-1``, then addresses 48 and 49, one a cycle
   4     write each of words 0 to ``3*TAPS-1`` when its four taps are in,
         then word 14
   5     lower ``tap_hold``
   6     write the completion word to word 15
   ====  ======================================================================

.. table:: Warm restart of tile t

   ====  ======================================================================
   Step  Action
   ====  ======================================================================
   1     read word 15, and if it is not the completion word set ``REFUSED``
         bit ``t`` and go to the next tile
   2     raise ``tap_hold``, and wait 4 cycles
   3     write taps ``4w`` to ``4w+3`` from each of words 0 to ``3*TAPS-1``
   4     write address 48 with bits 11:0 of word 14 and address 49 with
         bits 31:16
   5     pulse ``tap_restart`` while the tile is held
   6     lower ``tap_hold`` in the next cycle
   ====  ======================================================================

A snapshot writes 0 into bits 15:12 and 63:32 of word 14 and leaves words
``3*TAPS`` to 13 as they are. ``STATUS`` bit 0 reads 1 from the write
response of the command until the last tile is done. The lengths of the
sequences in ``clk`` cycles are given below.

.. table:: Sequence lengths

   ==============  ====================  ======================  =============
   Sequence        Tile held             Per tile                TAPS = 3
   ==============  ====================  ======================  =============
   snapshot        ``12*TAPS + 12``      ``12*TAPS + 14``        800 in all
   warm restart    ``24*TAPS + 12``      ``24*TAPS + 16``, or 4  1408 in all,
                                         when refused            none refused
   ==============  ====================  ======================  =============

Each tile's steps fall on fixed cycles of its turn. Cycle 0 starts at the
``clk`` edge that coincides with the ``aclk`` edge on which the slave takes
the last transfer (``AW`` or ``W``) of the ``COMMAND`` write, when no other
access waits or runs. Otherwise cycle 0 is later, and its cycle is free. The
turn of tile ``t`` starts in cycle 5 plus the lengths of the turns before
it. The cycles of the steps at the tile's ports, counted from the start of
its turn, are given below.

.. table:: Step timing at the tile ports

   ============  =====================================  ==================  ==========
   Sequence      Event at the tile's ports              Cycle of the turn   TAPS = 3
   ============  =====================================  ==================  ==========
   snapshot      ``tap_hold`` rises (first held cycle)  2                   2
   snapshot      ``tap_addr`` is tap ``i``              ``7 + i``           7 to 42
   snapshot      ``tap_addr`` is 48                     ``12*TAPS + 7``     43
   snapshot      ``tap_addr`` is 49                     ``12*TAPS + 8``     44
   snapshot      ``tap_hold`` low again                 ``12*TAPS + 14``    50
   warm restart  ``tap_hold`` rises                     5                   5
   warm restart  ``tap_we`` to address 48               ``24*TAPS + 14``    86
   warm restart  ``tap_we`` to address 49               ``24*TAPS + 15``    87
   warm restart  ``tap_restart``                        ``24*TAPS + 16``    88
   warm restart  ``tap_hold`` low again                 ``24*TAPS + 17``    89
   ============  =====================================  ==================  ==========

6. Resets
=========

Each reset pin is synchronized in its own domain, so that assertion and
release reach the logic on clock edges. While ``rst_n`` is low the datapath,
the shadows, the counters, the deskew and the store sequencer are in reset,
and ``sym_valid`` is 0. The store's contents survive. While
``s_axi_aresetn`` is low the slave accepts no transfer and the datapath runs
on its shadows.

6.1 Reset Timing
----------------

Edges are counted from the first rising edge of the domain's clock that sees
the pin's new level. A change of the pin close to an edge can be seen one
edge later. In ``test_mode`` the synchronizers are bypassed and each count
is 2 edges less. The least low time of each pin and the counts are given
below.

.. table:: Reset timing

   ==============================  ===========================================
   Pin change                      Effect
   ==============================  ===========================================
   ``rst_n`` falls                 tiles' ``rst_n`` low after ``clk`` edge 5,
                                   top registers reset at edge 6, ``sym_valid``
                                   and ``sym_mark`` 0 after edge 6
   ``rst_n`` low                   must last at least 5 ``clk`` cycles
   ``rst_n`` rises                 normal operation from ``clk`` edge 6
   ``s_axi_aresetn`` falls         READY, ``BVALID`` and ``RVALID`` 0 after
                                   ``aclk`` edge 4
   ``s_axi_aresetn`` low           must last at least 4 ``aclk`` cycles
   ``s_axi_aresetn`` rises         READY high after ``aclk`` edge 4, unless a
                                   ``clk`` request is still outstanding
   ==============================  ===========================================

6.2 Accesses Across a Reset
---------------------------

The outcome of each case is given below.

.. table:: Accesses across a reset

   ==========================================  ==================================
   Case                                        Outcome
   ==========================================  ==================================
   access to a ``clk`` resource while          not completed during the reset,
   ``rst_n`` is low                            SLVERR once it ends
   access cut off by ``rst_n``                 SLVERR once the reset ends
   ``s_axi_aresetn`` while a ``clk`` request   READY outputs stay low after the
   is outstanding                              reset until a request that the
                                               ``clk`` domain has taken is finished,
                                               and a request that it has not taken
                                               is cancelled
   end of ``s_axi_aresetn``                    register file loads from shadows
   end of ``rst_n`` while ``aclk`` runs        shadows load from register file
   snapshot cut off by ``rst_n``               completion word stays cleared, a
                                               later restart refuses that tile
   ==========================================  ==================================

The table applies to the time in which the ``clk`` logic is held in reset,
which begins and ends 6 ``clk`` edges after ``rst_n`` changes (section 6.1).
An access served by the ``clk`` domain (section 3.1) is refused when it
reaches that domain during this time or when the reset cuts it off. An
access whose last transfer (``AR``, or the later of ``AW`` and ``W``) the
slave takes while the ``clk`` logic is held in reset is refused as well,
even when it waits behind another access and would reach the ``clk`` domain
after the reset. One taken before the reset that reaches the ``clk`` domain
only after it is performed normally, and so is one taken after the ``clk``
logic leaves reset. An access cut off by the reset may have taken effect
before its SLVERR.

An ``s_axi_aresetn`` reset drops the response of an access in progress. A
request that the ``clk`` domain has not yet taken is cancelled, and one that
it has taken is finished. The register file follows the shadows throughout
the reset. The shadows take the register file in the first cycle after
``rst_n`` only when the ``aclk`` domain is not in reset at that edge, and
otherwise keep their reset values.

6.3 Exchange Outputs
--------------------

``xl_dout`` and ``xr_dout`` come from registers of the edge tiles that
``rst_n`` clears. Both outputs are 0 after ``clk`` edge 6 from the fall of
``rst_n`` and stay 0 until ``clk`` edge 6 from its rise (section 6.1). At
that edge they start to carry the edge tiles' own words, 7 + ``d_c`` cycles
after the pins held them (section 4.1), with ``d_c`` = 0 until the first
valid marker. Words that the pins take while ``rst_n`` is low pass in the
same way. When the pins hold zeros from the reset on, both outputs therefore
stay 0 until 7 + ``d_c`` cycles after the first nonzero word.
