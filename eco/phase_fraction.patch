diff --git a/doc/plan.rst b/doc/plan.rst
index edfceeb..60b7f3f 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -77,7 +77,9 @@ is the phase, which is an angle and wraps modulo 4096.
    error                9      decision minus soft output, no narrowing
    phase detector       15     no narrowing
    phase                12     4096 per turn, wraps
+   phase fraction       6      1/64 step, starts at 32
    frequency            16     phase steps of 1/64 LSB per symbol, saturates
+   frequency fraction   6      1/4096 step per symbol
    back-rotated error   9      ``sat(rnd(q, 9), 9)``
    ===================  =====  ===========================================
 
@@ -181,16 +183,36 @@ decision otherwise. The error is ``e = d - soft`` in each part.
 3.5 Phase and frequency recovery
 --------------------------------
 
-::
+Each symbol updates the phase ``theta`` and the frequency ``f``::
 
    pd    = soft_q * d_i - soft_i * d_q
-   theta = (theta + rnd(f, 6) + rnd(pd, mu_phase)) mod 4096
-   f     = sat(f + rnd(pd, mu_freq), 16)
-
-The update of ``theta`` uses the value of ``f`` before the same update. Both
-update once per symbol. While the tile waits for a marker (section 3.8),
-``pd`` is taken as 0, so the phase keeps turning at ``f``. After reset
-``theta`` and ``f`` are 0.
+   theta = (theta + floor(f / 64) + c_p + rnd(pd, mu_phase)) mod 4096
+   f     = sat(f + floor(pd / 2**mu_freq) + c_f, 16)
+
+The parts that these sums leave out gather in two 6-bit fraction
+accumulators, the phase fraction ``t`` (1/64 step) and the frequency
+fraction ``g`` (1/4096 step per symbol). Each adds its part and keeps the
+remainder modulo 64. Its carry, 0 or 1, is the ``c_p`` or ``c_f`` of the
+next symbol's update::
+
+   t_next = t + (f mod 64)                    c_p of the next symbol = floor(t_next / 64)
+   g_next = g + s'                            c_f of the next symbol = floor(g_next / 64)
+   s      = rnd(64 * pd, mu_freq) - 64 * floor(pd / 2**mu_freq)
+
+where ``s'`` is the ``s`` of the symbol before, since the frequency
+fraction takes the detector one symbol late. All terms on the right use
+the values before the same update, ``f`` included. Over time ``theta``
+turns by exactly ``f / 64`` and ``f`` moves by exactly
+``rnd(64 * pd, mu_freq) / 64`` a symbol, which is ``pd / 2**mu_freq``
+without rounding for ``mu_freq`` up to 10 (16QAM) or 11 (QPSK), because
+``pd`` is a multiple of 16 or 32.
+
+Both update once per symbol. While the tile waits for a marker (section
+3.8), ``pd`` is taken as 0, so the phase keeps turning at ``f``. After
+reset ``theta``, ``f``, ``g``, the carries and ``s`` are 0, and ``t`` is
+32, so that ``theta`` is the turned phase rounded half up. A write of the
+phase sets ``theta``, and sets ``t`` to 32 and ``c_p`` to 0. A write of
+the frequency sets ``f``, and sets ``g`` and ``c_f`` to 0.
 
 3.6 Back-rotation
 -----------------
@@ -242,7 +264,23 @@ changes the taps, phase and frequency to their reset values.
 Symbol ``k`` is filtered with taps that hold the updates of symbols up to
 ``k - 11`` and rotated with the phase that holds the updates of symbols up to
 ``k - 6``. These are the loop lengths of section 4, and the reference model
-uses exactly these delays.
+uses exactly these delays. The carry of the phase fraction joins ``theta``
+one symbol after the ``f`` it comes from, and the carry of the frequency
+fraction joins ``f`` two symbols after the detector it comes from
+(section 3.5).
+
+3.10 Settled phase error
+------------------------
+
+Once the loop has settled under a constant carrier frequency offset, the
+offset is carried by ``f`` and its fraction alone, which drop nothing, so
+the mean detector output is zero and the mean phase error is only what
+the fixed-point path adds. The table index ``rnd(theta, 2)`` adds a mean
+of +0.5 step, because it rounds two bits half up. The rounding of the
+soft outputs adds no mean angle over the four quadrants. The mean phase
+error of every tile, measured from the decision to the soft output over
+the settled symbols, must therefore lie within one phase step
+(2 pi / 4096 rad). Its spread follows the noise and is not bounded here.
 
 4. Tile Pipeline
 ================
diff --git a/model/eq_model.py b/model/eq_model.py
index 7dfa7e8..f251622 100644
--- a/model/eq_model.py
+++ b/model/eq_model.py
@@ -21,6 +21,10 @@ PHASE_TURN  = 4096
 PRBS_SEED   = 0x2AB
 TAP_ONE     = 16384
 
+# Fraction bits of the phase and frequency accumulators
+PHASE_FRACTION = 6
+FREQ_FRACTION  = 6
+
 QPSK_LEVEL  = 32
 QAM_INNER   = 16
 QAM_OUTER   = 48
@@ -328,6 +332,11 @@ def run_tiles(window, settings, taps):
     masks = group_masks(taps)
     theta = np.zeros(TILES, np.int64)
     freq = np.zeros(TILES, np.int64)
+    theta_fraction = np.full(TILES, 2 ** (PHASE_FRACTION - 1), np.int64)
+    theta_carry = np.zeros(TILES, np.int64)
+    freq_fraction = np.zeros(TILES, np.int64)
+    freq_carry = np.zeros(TILES, np.int64)
+    fraction_step = np.zeros(TILES, np.int64)
     prbs = prbs_seed(np.arange(TILES))
     tap_updates = [None] * TAP_DELAY
     phase_updates = [None] * PHASE_DELAY
@@ -351,8 +360,12 @@ def run_tiles(window, settings, taps):
             h = sat(h + tap_updates[k % TAP_DELAY], 16)
         if k >= PHASE_DELAY:
             pd_old = phase_updates[k % PHASE_DELAY]
-            theta = (theta + rnd(freq, 6) + rnd(pd_old, mu_phase)) & (PHASE_TURN - 1)
-            freq = sat(freq + rnd(pd_old, mu_freq), 16)
+            theta = (theta + (freq >> PHASE_FRACTION) + theta_carry + rnd(pd_old, mu_phase)) & (PHASE_TURN - 1)
+            theta_carry, theta_fraction = divmod(theta_fraction + (freq & (2 ** PHASE_FRACTION - 1)),
+                                                 2 ** PHASE_FRACTION)
+            freq = sat(freq + (pd_old >> mu_freq) + freq_carry, 16)
+            freq_carry, freq_fraction = divmod(freq_fraction + fraction_step, 2 ** FREQ_FRACTION)
+            fraction_step = rnd(pd_old << FREQ_FRACTION, mu_freq) - ((pd_old >> mu_freq) << FREQ_FRACTION)
 
         # FIR bank
         w = window[k]
diff --git a/model/test_model.py b/model/test_model.py
index 8f924e6..265f807 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -247,6 +247,8 @@ def scalar_run(stim, settings, taps, symbols):
         tap_states = [start]
         theta_states = [0]
         freq = 0
+        theta_fraction, theta_carry = 32, 0
+        freq_fraction, freq_carry, fraction_step = 0, 0, 0
         prbs = (tile << 11) | 0x2AB
         for k in range(count):
             n = first + k
@@ -292,9 +294,13 @@ def scalar_run(stim, settings, taps, symbols):
             e_i, e_q = d_i - soft_i, d_q - soft_q
 
             pd = soft_q * d_i - soft_i * d_q
-            theta_states.append((theta_states[-1] + floor_round(freq, 6)
+            theta_states.append((theta_states[-1] + freq // 64 + theta_carry
                                  + floor_round(pd, settings.mu_phase)) % 4096)
-            freq = clamp(freq + floor_round(pd, settings.mu_freq), 16)
+            theta_carry, theta_fraction = divmod(theta_fraction + freq % 64, 64)
+            whole = pd // 2 ** settings.mu_freq
+            freq = clamp(freq + whole + freq_carry, 16)
+            freq_carry, freq_fraction = divmod(freq_fraction + fraction_step, 64)
+            fraction_step = floor_round(64 * pd, settings.mu_freq) - 64 * whole
 
             updated = dict(tap_states[-1])
             if settings.adapt_enable:
diff --git a/rtl/tile_phase_loop.sv b/rtl/tile_phase_loop.sv
index cf8954b..824d970 100644
--- a/rtl/tile_phase_loop.sv
+++ b/rtl/tile_phase_loop.sv
@@ -24,9 +24,16 @@ module tile_phase_loop
   output logic [TAP_BITS-1:0]  freq_read
 );
 
-  typedef logic signed [DETECTOR_BITS-5:0] coarse_t;
-  typedef logic signed [DETECTOR_BITS:0]   shift_t;
-  typedef logic signed [FREQ_BITS:0]       freq_sum_t;
+  // Fraction bits of the phase and frequency accumulators
+  localparam int PHASE_FRACTION = 6;
+  localparam int FREQ_FRACTION  = 6;
+
+  typedef logic signed [DETECTOR_BITS-5:0]             coarse_t;
+  typedef logic signed [DETECTOR_BITS:0]               shift_t;
+  typedef logic signed [DETECTOR_BITS+FREQ_FRACTION:0] fraction_shift_t;
+  typedef logic signed [FREQ_BITS:0]                   freq_sum_t;
+  typedef logic        [PHASE_FRACTION:0]              theta_part_t;
+  typedef logic        [FREQ_FRACTION:0]               freq_part_t;
 
   localparam freq_sum_t FREQ_MAX = freq_sum_t'(2 ** (FREQ_BITS - 1) - 1);
   localparam freq_sum_t FREQ_MIN = -freq_sum_t'(2 ** (FREQ_BITS - 1));
@@ -35,12 +42,13 @@ module tile_phase_loop
   detector_t      detector;
   // verilator lint_off UNUSEDSIGNAL
   shift_t         phase_shift;
-  // verilator lint_on UNUSEDSIGNAL
   shift_t         freq_shift;
+  fraction_shift_t fraction_shift;
+  // verilator lint_on UNUSEDSIGNAL
   phase_t         phase_step;
   logic           phase_round;
   detector_t      freq_step;
-  logic           freq_round;
+  logic           freq_carry;
   phase_t         theta_next;
   freq_t          freq_shifted;
   freq_sum_t      freq_sum;
@@ -49,6 +57,15 @@ module tile_phase_loop
   logic           hold_delay;
   phase_t         phase_capture;
   freq_t          freq_capture;
+  coarse_t        coarse_delay;
+  logic [MU_BITS-1:0] mu_freq_delay;
+  logic [FREQ_FRACTION-1:0] fraction_step;
+  logic           fraction_round;
+  logic [FREQ_FRACTION-1:0] freq_fraction;
+  freq_part_t     freq_part;
+  logic [PHASE_FRACTION-1:0] theta_fraction;
+  theta_part_t    theta_part;
+  logic           theta_carry;
 
   // ----------------------------------------------------------------
   // Detector and step sizes
@@ -71,12 +88,58 @@ module tile_phase_loop
       phase_step  <= '0;
       phase_round <= 1'b0;
       freq_step   <= '0;
-      freq_round  <= 1'b0;
     end else begin
       phase_step  <= phase_shift[PHASE_BITS:1];
       phase_round <= phase_shift[0];
       freq_step   <= freq_shift[DETECTOR_BITS:1];
-      freq_round  <= freq_shift[0];
+    end
+  end
+
+  // ----------------------------------------------------------------
+  // Fractions
+  // ----------------------------------------------------------------
+
+  // The part of the frequency step below 1/64 step, and the fraction of
+  // f that turns the phase, gather in accumulators of their own. Their
+  // carries join the long sums a symbol later, in the place of 1.0's
+  // rounding bits, so that neither sum grows. The frequency fraction
+  // takes the detector one symbol late, off the detector's own path.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      coarse_delay   <= '0;
+      mu_freq_delay  <= '0;
+      fraction_step  <= '0;
+      fraction_round <= 1'b0;
+    end else begin
+      coarse_delay   <= active ? coarse_detector : '0;
+      mu_freq_delay  <= cfg_mu_freq;
+      fraction_step  <= fraction_shift[FREQ_FRACTION:1];
+      fraction_round <= fraction_shift[0];
+    end
+  end
+
+  assign fraction_shift = fraction_shift_t'({coarse_delay, 4'b0000, FREQ_FRACTION'(0), 1'b0}) >>> mu_freq_delay;
+  assign freq_part      = {1'b0, freq_fraction} + {1'b0, fraction_step}
+                        + {{FREQ_FRACTION{1'b0}}, fraction_round};
+  assign theta_part     = {1'b0, theta_fraction} + {1'b0, freq[PHASE_FRACTION-1:0]};
+
+  // The phase fraction starts at half a step, so that theta is the
+  // phase accumulated with its fraction, rounded half up
+  always_ff @(posedge clk) begin
+    if (!rst_n || (tap_we && tap_addr == ADDR_BITS'(ADDR_PHASE))) begin
+      theta_fraction <= PHASE_FRACTION'(2 ** (PHASE_FRACTION - 1));
+      theta_carry    <= 1'b0;
+    end else begin
+      {theta_carry, theta_fraction} <= theta_part;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || (tap_we && tap_addr == ADDR_BITS'(ADDR_FREQ))) begin
+      freq_fraction <= '0;
+      freq_carry    <= 1'b0;
+    end else begin
+      {freq_carry, freq_fraction} <= freq_part;
     end
   end
 
@@ -84,17 +147,18 @@ module tile_phase_loop
   // Phase and frequency
   // ----------------------------------------------------------------
 
-  // theta + rnd(f, 6) + rnd(pd, mu_phase), modulo 4096. Shifts are
-  // taken at full width and single bits are widened by concatenation,
-  // because casts around them were read differently by the tools.
-  assign freq_shifted = freq >>> 6;
+  // theta + floor(f / 64) + carry + rnd(pd, mu_phase), modulo 4096.
+  // Shifts are taken at full width and single bits are widened by
+  // concatenation, because casts around them were read differently by
+  // the tools.
+  assign freq_shifted = freq >>> PHASE_FRACTION;
   assign theta_next   = theta
                       + freq_shifted[PHASE_BITS-1:0]
-                      + {{(PHASE_BITS - 1){1'b0}}, freq[5]}
+                      + {{(PHASE_BITS - 1){1'b0}}, theta_carry}
                       + phase_step
                       + {{(PHASE_BITS - 1){1'b0}}, phase_round};
 
-  assign freq_sum = freq_sum_t'(freq) + freq_sum_t'(freq_step) + freq_sum_t'({{FREQ_BITS{1'b0}}, freq_round});
+  assign freq_sum = freq_sum_t'(freq) + freq_sum_t'(freq_step) + freq_sum_t'({{FREQ_BITS{1'b0}}, freq_carry});
 
   always_comb begin
     if (freq_sum > FREQ_MAX) begin
@@ -158,12 +222,12 @@ module tile_phase_loop
   // after its own lookup.
   a_phase_loop: assert property (@(posedge clk) disable iff (!rst_n)
     $past(rst_n) && !$past(tap_we && tap_addr == ADDR_BITS'(ADDR_PHASE))
-    && (theta != $past(theta + phase_t'(freq >>> 6) + phase_t'(freq[5])))
+    && (theta != $past(theta + phase_t'(freq >>> PHASE_FRACTION) + phase_t'(theta_carry)))
     |-> $past(active, PHASE_LOOP - (STAGE_DECIDED - (STAGE_TRIG - 1))));
 
-  // The frequency moves only with the detector
+  // The frequency moves only with the detector or a carry of its fraction
   a_freq_step: assert property (@(posedge clk) disable iff (!rst_n)
     $past(rst_n) && !$past(tap_we && tap_addr == ADDR_BITS'(ADDR_FREQ)) && (freq != $past(freq))
-    |-> $past(active, STAGE_PHASE - STAGE_DECIDED));
+    |-> $past(active, STAGE_PHASE - STAGE_DECIDED) || $past(freq_carry));
 
 endmodule
diff --git a/tb/README.rst b/tb/README.rst
index 6f07c70..2dabfea 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -162,7 +162,8 @@ The grace times and limits that these checks use are given below.
    decisions allowed to differ                           1 in 1,000
    soft output deviation outside bit-exact runs          32
    stored frequency spread over the 16 tiles             96
-   stored frequency change between snapshots             128
+   stored frequency change between snapshots, and from   128
+   the last one to the end of the case
    mean settled phase error of a tile, either way        1.0 step
    settled symbols measured per tile, at least           1,000
    ====================================================  ============
@@ -178,15 +179,20 @@ leave the outputs after it, so the check pauses until they have passed.
 ---------------
 
 The case runs bit-exactly into Track. A snapshot is started and ``rst_n``
-is asserted while it runs. Traffic continues through the reset and stops
-when it ends, so that the tiles wait in Acquire. While ``rst_n`` is low,
-``sym_valid`` must be 0, ``ID`` reads back, and a store read and a store
-write made during the reset must not complete before it ends and must then
-answer SLVERR, the write without effect. After the reset the settings must
-read back the values written before it, which shows that the shadows loaded
-from the register file, while the status, the active delays and the
-counters read 0. A later restart must refuse exactly the tiles whose
-completion word the cut snapshot left wrong.
+is asserted while it runs. A held tile drops its tap updates (Sneezeweed-EQ
+Equalizer Specification, section 3.7), but the model never holds a tile, so
+the held tiles leave the model's path a few symbols after their hold
+begins. From the snapshot command to the reset the symbols are therefore
+judged by ``sym_valid`` and by decisions, as in section 4.3. Traffic
+continues through the reset and stops when it ends, so that the tiles wait
+in Acquire. While ``rst_n`` is low, ``sym_valid`` must be 0, ``ID`` reads
+back, and a store read and a store write made during the reset must not
+complete before it ends and must then answer SLVERR, the write without
+effect. After the reset the settings must read back the values written
+before it, which shows that the shadows loaded from the register file,
+while the status, the active delays and the counters read 0. A later
+restart must refuse exactly the tiles whose completion word the cut
+snapshot left wrong.
 
 The case is then replayed from line 0 and must match bit for bit. During
 this replay ``rst_n`` is asserted right after a store write is accepted,
@@ -236,15 +242,49 @@ outside their fields, and the stored frequencies must be nonzero, close to
 each other because all carriers share one laser, and close to the previous
 snapshot's.
 
-After a gap of 2,000 cycles one tile's completion word is cleared and the
-others get a phase and frequency written by the bench. The warm restart must
-refuse that tile alone and leave its ``sym_valid`` high, while every other
-tile drops ``sym_valid``. A snapshot taken next, while the restarted tiles
-wait in Acquire, must return the restored taps (checked on tiles 0, 7, 8 and
-15) and frequencies exactly. After a retrain command the case is replayed
-from line 0. ``sym_valid`` must then rise exactly ``TRAIN_LEN`` symbols
-after the marker, as in the case, and the decisions must be right, so that
-no tile locks 90 degrees away.
+After a gap of 2,000 cycles with zero inputs a further snapshot is taken,
+which gives each tile's frequency at the end of the case. One tile's
+completion word is then cleared and the others get a phase ``w`` and a
+frequency ``f`` written by the bench, with ``f = t - 8`` for tile ``t``,
+less than one step per symbol. The warm restart must refuse that tile
+alone and leave its ``sym_valid`` high, while every other tile drops
+``sym_valid``. A snapshot taken next, while the restarted tiles wait in
+Acquire, must return the restored taps (checked on tiles 0, 7, 8 and 15)
+and frequencies exactly, and each phase as derived below. After a retrain command the case is replayed from line 0.
+``sym_valid`` must then rise exactly ``TRAIN_LEN`` symbols after the
+marker, as in the case, and the decisions must be right, so that no tile
+locks 90 degrees away.
+
+The restart writes the phase in cycle ``24*TAPS + 14`` of the tile's turn
+and the frequency in the next cycle (Sneezeweed-EQ Interface, section 5.1).
+The inputs are zero from the end of the case and the tiles then wait in
+Acquire, so the detector output is 0 throughout. Every edge turns the phase
+by the frequency alone, and the carry ``c_p`` of the phase fraction ``t``
+joins one edge late (Sneezeweed-EQ Equalizer Specification, section 3.5)::
+
+   theta = (theta + floor(f / 64) + c_p) mod 4096
+   t     = (t + (f mod 64)) mod 64,   next c_p = 1 where the sum reached 64
+
+The phase write sets ``theta`` to the written ``w``, ``t`` to 32 and
+``c_p`` to 0. The first edge after it still turns at the tile's old
+frequency ``f_old``, and every later edge at the written ``f``. The bench
+runs this recursion in integer arithmetic over the ``N`` edges up to the
+snapshot's first held cycle, whose phase is stored. ``N`` follows from the
+step timing as in the phase capture, with 4 cycles for the refused tile's
+turn.
+
+``f_old`` is the frequency stored by the snapshot in the gap. The detector
+output is 0 once the windows hold only zero samples, and the frequency
+fraction then gives no further carry, so ``f`` does not move between that
+snapshot and the restart. Each tile must therefore store exactly one phase,
+the one that the recursion gives. In this run ``N`` is 829 to 1,315 edges.
+A frequency one unit off moves the phase by ``N / 64``, at least 12 steps,
+and a dropped or doubled carry by ``(f mod 64) N / 64``, at least 16 steps
+on every tile but tile 8, whose frequency is 0. A phase word off by one
+step fails on every tile. A phase write that leaves ``t`` as it was or
+sets it to 0, or that keeps the carry ``c_p``, moves the phase by one step
+on those tiles whose fraction then crosses a step boundary, which were 5
+or more of the 15 in this run.
 
 A last warm restart is taken under traffic, with the tiles in Track.
 Adaptation is switched off first, because updates of symbols decided before
@@ -320,9 +360,8 @@ The bench takes the following positions.
   SLVERR, because the reset reaches the logic a few cycles after the pin.
 - A counter that saturates below the model's count must read all ones of
   at least 8 bits, because the counter width is not given.
-- Phase and frequency are loaded into a tile one after the other while its
-  phase loop runs, so a restored phase may move by up to four steps of the
-  old frequency, ``4 (|rnd(f, 6)| + 1)``, before the new one holds it.
+- The frequency that a tile reaches at the end of a case lies within the
+  drift limit between snapshots, 128, of its last snapshot's frequency.
 
 6. Mutants No Run Can Kill
 ==========================
diff --git a/tb/eq_top_tb.sv b/tb/eq_top_tb.sv
index e8a3913..a23a8fb 100644
--- a/tb/eq_top_tb.sv
+++ b/tb/eq_top_tb.sv
@@ -49,6 +49,7 @@ module eq_top_tb;
   localparam int SNAPSHOT_HOLD     = 2;
   localparam int RESTART_TURN      = 21 * TAPS + 25;
   localparam int RESTART_FREQUENCY = RESTART_TURN - 1;
+  localparam int REFUSED_TURN      = 4;
 
   localparam logic [11:0] ADDR_ID         = 12'h000;
   localparam logic [11:0] ADDR_COMMAND    = 12'h004;
@@ -1149,13 +1150,17 @@ module eq_top_tb;
     store_write_ok(word_a, value_a);
     store_write_ok(word_b, value_b);
 
-    // rst_n during traffic and a snapshot
+    // rst_n during traffic and a snapshot. The held tiles drop their tap
+    // updates, which the model never does, so from the snapshot on the
+    // symbols are judged by decisions.
     start_play(CHECK_EXACT);
     wait_symbol(train_len + 100);
+    check_mode = CHECK_DECISION;
     command(COMMAND_SNAPSHOT);
     wait_store_busy(busy);
     if (!busy) fail("STATUS never showed the snapshot");
     assert_rst_n();
+    judge_decisions("snapshot before rst_n");
     clk_cycles(RESET_GRACE);
 
     // The ID needs no clk resource. A store read and write made during
@@ -1414,8 +1419,8 @@ module eq_top_tb;
     return value;
   endfunction
 
-  // Tiles that wait in Acquire turn their phase by exactly rnd(f, 6) a
-  // cycle. The restart writes the phase while the frequency is still 0 from
+  // Tiles that wait in Acquire turn their phase by f / 64 steps a cycle.
+  // The restart writes the phase while the frequency is still 0 from
   // reset, then a multiple of 64, so the phase of every later cycle is known
   // from the sequence timing and the snapshot must store the phase of each
   // tile's first held cycle.
@@ -1483,6 +1488,27 @@ module eq_top_tb;
     return int'($signed(word[31:16]));
   endfunction
 
+  // Phase of a tile that waits in Acquire with pd = 0, the given number of
+  // edges after its phase write. The frequency is written one cycle after
+  // the phase, so the first edge still turns at the old one.
+  function automatic int restored_phase(input int phase, input int old_frequency, input int frequency, input int edges);
+    int step;
+    int fraction;
+    int carry;
+    int sum;
+    step     = old_frequency;
+    fraction = 32;
+    carry    = 0;
+    for (int k = 0; k < edges; k++) begin
+      sum      = fraction + (step & 63);
+      phase    = (phase + (step >>> 6) + carry) & 4095;
+      carry    = sum >> 6;
+      fraction = sum & 63;
+      step     = frequency;
+    end
+    return phase;
+  endfunction
+
   task automatic check_phase_words(input int snapshot);
     int frequencies [TILES];
     int sorted      [$];
@@ -1553,10 +1579,16 @@ module eq_top_tb;
     int          snapshot;
     int          snapshot_symbols;
     int          start_symbol;
-    int          phase_moved;
-    int          phase_limit;
+    int          old_frequencies [0:TILES-1];
+    int          expected_phase;
+    int          edges;
+    int          fewest_edges;
+    int          most_edges;
+    int          frequency_cycle;
+    int          held_cycle;
     int          next_sync;
     int          restart_edge;
+    int          snapshot_edge;
 
     load_case();
     power_on_reset();
@@ -1597,13 +1629,19 @@ module eq_top_tb;
     // Long gap, then the last store of Track is kept for the restart. The
     // taps are compared on the corner tiles only, to keep the run short.
     clk_cycles(2000);
+
+    // Snapshot with zero inputs. The detector output is then 0, so the
+    // stored frequency is the one each tile still has at the restart.
+    snapshot++;
+    snapshot_and_read(snapshot, 0);
+    for (int t = 0; t < TILES; t++) old_frequencies[t] = frequency_of(snapshot_words[t][WORD_PHASE]);
+
     foreach (TAP_TILES[i])
       for (int w = 0; w < 12; w++)
         store_read_ok(16 * TAP_TILES[i] + w, taps[TAP_TILES[i]][w]);
 
     // One tile loses its completion word. The others get a phase of their
-    // own and a frequency whose rnd(f, 6) is 0, so that the phase stands
-    // nearly still in Acquire.
+    // own and a frequency below one step per symbol either way.
     store_write_ok(16 * REFUSED_TILE + WORD_COMPLETION, 64'h0);
     expect_store(16 * REFUSED_TILE + WORD_COMPLETION, 64'h0);
     for (int t = 0; t < TILES; t++) begin
@@ -1617,6 +1655,7 @@ module eq_top_tb;
     valid_seen_low  = '0;
     watch_valid     = 1;
     command(COMMAND_RESTART);
+    restart_edge = write_taken_edge();
     clk_cycles(8);
     wait_store_idle(idle);
     clk_cycles(32);
@@ -1629,24 +1668,35 @@ module eq_top_tb;
     expect_register(ADDR_REFUSED, 32'h0);
 
     // Restarted tiles wait in Acquire with their taps and frequency held,
-    // so a snapshot now returns what the restart loaded. The phase loop
-    // runs on while phase and frequency are loaded one after the other,
-    // so a few steps of the old frequency may follow the loaded phase.
+    // so a snapshot now returns what the restart loaded
     command(COMMAND_SNAPSHOT);
+    snapshot_edge = write_taken_edge();
     clk_cycles(8);
     wait_store_idle(idle);
     foreach (TAP_TILES[i])
       for (int w = 0; w < 12; w++)
         expect_store(16 * TAP_TILES[i] + w, taps[TAP_TILES[i]][w]);
+
+    // Restored phases. The old frequency still turns the phase in the
+    // cycle between the phase and frequency writes.
+    fewest_edges = WATCHDOG_CYCLES;
+    most_edges   = 0;
     for (int t = 0; t < TILES; t++) begin
       if (t == REFUSED_TILE) continue;
+      frequency_cycle = restart_edge + FIRST_TURN + t * RESTART_TURN + RESTART_FREQUENCY;
+      if (t > REFUSED_TILE) frequency_cycle -= RESTART_TURN - REFUSED_TURN;
+      held_cycle     = snapshot_edge + FIRST_TURN + t * SNAPSHOT_TURN + SNAPSHOT_HOLD;
+      edges          = held_cycle - frequency_cycle;
+      expected_phase = restored_phase(int'(phase_words[t][11:0]), old_frequencies[t], frequency_of(phase_words[t]), edges);
+
       store_read_ok(16 * t + WORD_PHASE, phase_word);
-      phase_moved = int'(phase_word[11:0]) - int'(phase_words[t][11:0]);
-      phase_moved = ((phase_moved + 2048) % 4096 + 4096) % 4096 - 2048;
-      phase_limit = 4 * (magnitude((frequency_of(previous[t]) + 32) >>> 6) + 1);
-      if (phase_word[63:12] !== phase_words[t][63:12] || magnitude(phase_moved) > phase_limit)
-        fail($sformatf("tile %0d: phase word 0x%016h after the restart, 0x%016h loaded", t, phase_word, phase_words[t]));
+      if (phase_word[63:12] !== phase_words[t][63:12] || int'(phase_word[11:0]) != expected_phase)
+        fail($sformatf("tile %0d: phase word 0x%016h after the restart, 0x%016h loaded, old frequency %0d, %0d edges, phase expected %0d",
+                       t, phase_word, phase_words[t], old_frequencies[t], edges, expected_phase));
+      if (edges < fewest_edges) fewest_edges = edges;
+      if (edges > most_edges) most_edges = edges;
     end
+    $display("restored phases: %0d to %0d edges after the phase write", fewest_edges, most_edges);
     incomplete_tiles(incomplete);
     if (incomplete != '0) fail($sformatf("snapshot after the restart left tiles 0x%04h incomplete", incomplete));
 
