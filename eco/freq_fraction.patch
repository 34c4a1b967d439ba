diff --git a/doc/plan.rst b/doc/plan.rst
index b5c3c23..1832ef3 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -79,7 +79,7 @@
    phase                12     4096 per turn, wraps
    phase fraction       6      1/64 step, starts at 32
    frequency            16     phase steps of 1/64 LSB per symbol, saturates
-   frequency fraction   6      1/4096 step per symbol
+   frequency fraction   11     1/131072 step per symbol
    back-rotated error   9      ``sat(rnd(q, 9), 9)``
    ===================  =====  ===========================================
 
@@ -189,23 +189,23 @@
    theta = (theta + floor(f / 64) + c_p + rnd(pd, mu_phase)) mod 4096
    f     = sat(f + floor(pd / 2**mu_freq) + c_f, 16)
 
-The parts that these sums leave out gather in two 6-bit fraction
-accumulators, the phase fraction ``t`` (1/64 step) and the frequency
-fraction ``g`` (1/4096 step per symbol). Each adds its part and keeps the
-remainder modulo 64. Its carry, 0 or 1, is the ``c_p`` or ``c_f`` of the
-next symbol's update::
+The parts that these sums leave out gather in two fraction accumulators,
+the 6-bit phase fraction ``t`` (1/64 step) and the 11-bit frequency
+fraction ``g`` (1/2048 of the unit of ``f``). Each adds its part and keeps
+the remainder modulo 64 or 2048. Its carry, 0 or 1, is the ``c_p`` or
+``c_f`` of the next symbol's update::
 
    t_next = t + (f mod 64)                    c_p of the next symbol = floor(t_next / 64)
-   g_next = g + s'                            c_f of the next symbol = floor(g_next / 64)
-   s      = rnd(64 * pd, mu_freq) - 64 * floor(pd / 2**mu_freq)
+   g_next = g + s'                            c_f of the next symbol = floor(g_next / 2048)
+   s      = (2048 * pd / 2**mu_freq) mod 2048
 
 where ``s'`` is the ``s`` of the symbol before, since the frequency
-fraction takes the detector one symbol late. All terms on the right use
-the values before the same update, ``f`` included. Over time ``theta``
-turns by exactly ``f / 64`` and ``f`` moves by exactly
-``rnd(64 * pd, mu_freq) / 64`` a symbol, which is ``pd / 2**mu_freq``
-without rounding for ``mu_freq`` up to 10 (16QAM) or 11 (QPSK), because
-``pd`` is a multiple of 16 or 32.
+fraction takes the detector one symbol late. ``s`` is a whole number for
+every ``mu_freq`` from 0 to 15, because ``pd`` is a multiple of 16. All
+terms on the right use the values before the same update, ``f``
+included. Over time ``theta`` turns by exactly ``f / 64`` and ``f`` moves
+by exactly ``pd / 2**mu_freq`` a symbol, without rounding, at every
+``mu_freq``.
 
 Both update once per symbol. While the tile waits for a marker (section
 3.8), ``pd`` is taken as 0, so the phase keeps turning at ``f``. After
@@ -275,14 +275,30 @@
 ------------------------
 
 Once the loop has settled under a constant carrier frequency offset, the
-offset is carried by ``f`` and its fraction alone, which drop nothing, so
-the mean detector output is zero and the mean phase error is only what
-the fixed-point path adds. The table index ``rnd(theta, 2)`` adds a mean
-of +0.5 step, because it rounds two bits half up. The rounding of the
+offset is carried by ``f`` and its fraction alone, which drop nothing at
+any ``mu_freq``, so the mean detector output is zero and the mean phase
+error is only what the fixed-point path adds. The table index
+``rnd(theta, 2)`` adds a mean of +0.5 step, because it rounds two bits
+half up. In QPSK, and in 16QAM while the phase turns, the rounding of the
 soft outputs adds no mean angle over the four quadrants. The mean phase
 error of every tile, measured from the decision to the soft output over
 the settled symbols, must therefore lie within one phase step
-(2 pi / 4096 rad). Its spread follows the noise and is not bounded here.
+(2 pi / 4096 rad), at every ``mu_freq`` at which the loop settles. In
+16QAM with a frequency offset below 0.005 step per symbol, the noise does
+not dither that rounding while the phase stands near an axis, and the
+mean error can reach 3 steps. Its spread follows the noise and is not
+bounded here.
+
+The loop settles for ``mu_freq`` of 2 and above in QPSK and 3 and above in
+16QAM, with ``mu_phase`` of 4 or 5 at the lowest. Below these, the
+frequency path is too fast for the loop's delay of six symbols. At
+``mu_freq`` 0 and 1 the loop does not settle at any ``mu_phase``, and at
+``mu_freq`` 2 in 16QAM it does not settle on every tile. In 16QAM with
+adaptation on, the loop needs ``mu_phase`` 5 or more. At 4 the joint tap
+and phase loop slips in bursts, which move the means of some tiles beyond
+one step, most often at ``mu_freq`` 3 and 4. The slow pole of a settled
+loop has a time constant of about ``2**(mu_freq - mu_phase + 6)``
+symbols.
 
 4. Tile Pipeline
 ================
diff --git a/model/eq_model.py b/model/eq_model.py
index f251622..beedaed 100644
--- a/model/eq_model.py
+++ b/model/eq_model.py
@@ -23,7 +23,7 @@ TAP_ONE     = 16384
 
 # Fraction bits of the phase and frequency accumulators
 PHASE_FRACTION = 6
-FREQ_FRACTION  = 6
+FREQ_FRACTION  = 11
 
 QPSK_LEVEL  = 32
 QAM_INNER   = 16
@@ -365,7 +365,7 @@ def run_tiles(window, settings, taps):
                                                  2 ** PHASE_FRACTION)
             freq = sat(freq + (pd_old >> mu_freq) + freq_carry, 16)
             freq_carry, freq_fraction = divmod(freq_fraction + fraction_step, 2 ** FREQ_FRACTION)
-            fraction_step = rnd(pd_old << FREQ_FRACTION, mu_freq) - ((pd_old >> mu_freq) << FREQ_FRACTION)
+            fraction_step = ((pd_old << FREQ_FRACTION) >> mu_freq) & (2 ** FREQ_FRACTION - 1)
 
         # FIR bank
         w = window[k]
diff --git a/model/test_model.py b/model/test_model.py
index 3e0cd60..d8fa67e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -299,8 +299,8 @@ def scalar_run(stim, settings, taps, symbols):
             theta_carry, theta_fraction = divmod(theta_fraction + freq % 64, 64)
             whole = pd // 2 ** settings.mu_freq
             freq = clamp(freq + whole + freq_carry, 16)
-            freq_carry, freq_fraction = divmod(freq_fraction + fraction_step, 64)
-            fraction_step = floor_round(64 * pd, settings.mu_freq) - 64 * whole
+            freq_carry, freq_fraction = divmod(freq_fraction + fraction_step, 2048)
+            fraction_step = 2048 * pd // 2 ** settings.mu_freq - 2048 * whole
 
             updated = dict(tap_states[-1])
             if settings.adapt_enable:
diff --git a/rtl/tile_phase_loop.sv b/rtl/tile_phase_loop.sv
index 824d970..0d9d24d 100644
--- a/rtl/tile_phase_loop.sv
+++ b/rtl/tile_phase_loop.sv
@@ -26,11 +26,11 @@ module tile_phase_loop
 
   // Fraction bits of the phase and frequency accumulators
   localparam int PHASE_FRACTION = 6;
-  localparam int FREQ_FRACTION  = 6;
+  localparam int FREQ_FRACTION  = 11;
 
   typedef logic signed [DETECTOR_BITS-5:0]             coarse_t;
   typedef logic signed [DETECTOR_BITS:0]               shift_t;
-  typedef logic signed [DETECTOR_BITS+FREQ_FRACTION:0] fraction_shift_t;
+  typedef logic signed [DETECTOR_BITS+FREQ_FRACTION-1:0] fraction_shift_t;
   typedef logic signed [FREQ_BITS:0]                   freq_sum_t;
   typedef logic        [PHASE_FRACTION:0]              theta_part_t;
   typedef logic        [FREQ_FRACTION:0]               freq_part_t;
@@ -60,7 +60,6 @@ module tile_phase_loop
   coarse_t        coarse_delay;
   logic [MU_BITS-1:0] mu_freq_delay;
   logic [FREQ_FRACTION-1:0] fraction_step;
-  logic           fraction_round;
   logic [FREQ_FRACTION-1:0] freq_fraction;
   freq_part_t     freq_part;
   logic [PHASE_FRACTION-1:0] theta_fraction;
@@ -101,26 +100,25 @@ module tile_phase_loop
 
   // The part of the frequency step below 1/64 step, and the fraction of
   // f that turns the phase, gather in accumulators of their own. Their
-  // carries join the long sums a symbol later, in the place of 1.0's
-  // rounding bits, so that neither sum grows. The frequency fraction
-  // takes the detector one symbol late, off the detector's own path.
+  // carries join the long sums a symbol later as single bits, so that
+  // neither sum grows. The frequency fraction takes the detector one
+  // symbol late, off the detector's own path. Its 11 bits hold every bit
+  // that a shift by mu_freq of at most 15 moves below 1/64 step, because
+  // the detector is a multiple of 16.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      coarse_delay   <= '0;
-      mu_freq_delay  <= '0;
-      fraction_step  <= '0;
-      fraction_round <= 1'b0;
+      coarse_delay  <= '0;
+      mu_freq_delay <= '0;
+      fraction_step <= '0;
     end else begin
-      coarse_delay   <= active ? coarse_detector : '0;
-      mu_freq_delay  <= cfg_mu_freq;
-      fraction_step  <= fraction_shift[FREQ_FRACTION:1];
-      fraction_round <= fraction_shift[0];
+      coarse_delay  <= active ? coarse_detector : '0;
+      mu_freq_delay <= cfg_mu_freq;
+      fraction_step <= fraction_shift[FREQ_FRACTION-1:0];
     end
   end
 
-  assign fraction_shift = fraction_shift_t'({coarse_delay, 4'b0000, FREQ_FRACTION'(0), 1'b0}) >>> mu_freq_delay;
-  assign freq_part      = {1'b0, freq_fraction} + {1'b0, fraction_step}
-                        + {{FREQ_FRACTION{1'b0}}, fraction_round};
+  assign fraction_shift = fraction_shift_t'({coarse_delay, 4'b0000, FREQ_FRACTION'(0)}) >>> mu_freq_delay;
+  assign freq_part      = {1'b0, freq_fraction} + {1'b0, fraction_step};
   assign theta_part     = {1'b0, theta_fraction} + {1'b0, freq[PHASE_FRACTION-1:0]};
 
   // The phase fraction starts at half a step, so that theta is the
