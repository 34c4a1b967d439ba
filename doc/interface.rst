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
RTL ties ``scan_out`` low; chains are stitched by the flow.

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

A read of tap address 48 returns the phase captured in the first held cycle,
zero-extended, and 49 the captured frequency. A write to 48 or 49 loads the
live phase or frequency. Other addresses beyond the taps read as 0 and ignore
writes.

3. Register Map
===============

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It handles
one write and one read at a time, and takes the write address and data in
either order. ``WSTRB`` enables each byte of a register. Unmapped addresses
read as 0 and ignore writes, with OKAY.

Settings are written into the register file on ``aclk`` and take effect in
the ``clk`` domain only when the apply command copies them into the shadow
registers. A read of a setting returns the shadow, which is the value in use.

.. table:: Registers

   ========  ===============  ====  ==========  =====================================
   Offset    Name             Acc.  Reset       Fields
   ========  ===============  ====  ==========  =====================================
   0x000     ``ID``           RO    0x5E0E0001  identity and version
   0x004     ``COMMAND``      WO    0           bit 0 apply, 1 retrain, 2 snapshot,
                                                3 warm restart; reads 0
   0x008     ``STATUS``       RO    0           bit 0 store busy
   0x00C     ``REFUSED``      W1C   0           bit ``t``: restart of tile ``t`` refused
   0x010     ``DESKEW_ERR``   W1C   0           bits 7:0 marker early, 15:8 late
   0x014     ``ADAPT``        RW    0x00008532  bit 0 format, 1 adapt, 7:4 mu_tap,
                                                11:8 mu_phase, 15:12 mu_freq
   0x018     ``TRAIN_LEN``    RW    0x00000800  bits 15:0 training symbols
   0x01C     ``DESKEW_OVR``   RW    0           bits 7:0 override enable
   0x020+4c  ``DESKEW[c]``    RW    0           bits 5:0 override delay; RO 13:8
                                                active delay
   0x100+4t  ``ERR_COUNT[t]`` RC    0           training symbol errors, saturating
   0x140+4t  ``SAT_COUNT[t]`` RC    0           saturation events, saturating
   0x800+8w  ``STORE[w]``     RW    none        bits 31:0 low half of word ``w``
   0x804+8w                   RW    none        bits 63:32, high half
   ========  ===============  ====  ==========  =====================================

``ADAPT``, ``TRAIN_LEN``, ``DESKEW_OVR`` and ``DESKEW[c]`` bits 5:0 are
settings. ``RC`` counters clear on any write. ``COMMAND`` bits are one-shot.

A write of the low half of a store word is held in a buffer. A write of the
high half writes the whole 64-bit word. A read of the low half reads the
word from the store and holds its high half, which a read of the high half
returns.

4. Deskew
=========

Each carrier ``c`` has a 64-word delay line. At every ``smp_sync`` the
measured delay is the number of cycles from the latest ``smp_mark[c]`` to
``smp_sync``, 0 when both come in one cycle. If that marker came 64 or more
cycles before, ``DESKEW_ERR`` bit ``c`` (early) is set, and if no marker came
since the previous ``smp_sync`` bit ``8 + c`` (late) is set. In both cases
the active delay keeps its value. Otherwise the measured delay becomes the
active delay, unless ``DESKEW_OVR`` bit ``c`` is set, when the override delay
is used. Every carrier's marked word then reaches its tiles in the same
cycle, a fixed number of cycles after ``smp_sync``, together with the tiles'
``smp_mark``. Delays 1 to 63 are read from the memory and a delay of 0 comes
from the write-data register through a bypass of equal latency.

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

6. Resets
=========

Each reset pin is synchronized in its own domain, so that assertion and
release reach the logic on clock edges. While ``rst_n`` is low the datapath,
the shadows, the counters, the deskew and the store sequencer are in reset,
and ``sym_valid`` is 0. The store's contents survive. While
``s_axi_aresetn`` is low the slave accepts no transfer and the datapath runs
on its shadows.

.. table:: Accesses across a reset

   ==========================================  ==================================
   Case                                        Outcome
   ==========================================  ==================================
   access to a ``clk`` resource while          not completed during the reset,
   ``rst_n`` is low                            SLVERR once it ends
   access cut off by ``rst_n``                 SLVERR once the reset ends
   ``s_axi_aresetn`` while a ``clk`` request   READY outputs stay low after the
   is outstanding                              reset until the request is finished
   end of ``s_axi_aresetn``                    register file loads from shadows
   end of ``rst_n`` while ``aclk`` runs        shadows load from register file
   snapshot cut off by ``rst_n``               completion word stays cleared, a
                                               later restart refuses that tile
   ==========================================  ==================================
