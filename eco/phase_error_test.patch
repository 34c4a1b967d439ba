diff --git a/design.json b/design.json
index de8642a..5440c46 100644
--- a/design.json
+++ b/design.json
@@ -76,6 +76,7 @@
       "+test=case +case=deskew_edges",
       "+test=case +case=deskew_override",
       "+test=case +case=saturation",
+      "+test=phase_error +case=cfo +settle=6000",
       "+test=workload +case=workload",
       "+test=reset_clk +case=qpsk_train_dd",
       "+test=reset_axi +case=qam16_train_dd",
diff --git a/designs/eq_tile.json b/designs/eq_tile.json
index b94d560..abd662c 100644
--- a/designs/eq_tile.json
+++ b/designs/eq_tile.json
@@ -67,6 +67,7 @@
       "+test=case +case=deskew_edges",
       "+test=case +case=deskew_override",
       "+test=case +case=saturation",
+      "+test=phase_error +case=cfo +settle=6000",
       "+test=workload +case=workload",
       "+test=reset_clk +case=qpsk_train_dd",
       "+test=reset_axi +case=qam16_train_dd",
diff --git a/model/channel.py b/model/channel.py
index 2d5b7dc..dc9f314 100644
--- a/model/channel.py
+++ b/model/channel.py
@@ -22,7 +22,7 @@ class Channel:
     isi: float         = 0.08   # rms of each echo next to the main tap
     iq_skew: float     = 0.25   # largest Q delay against I, in T/2
     crosstalk: float   = 0.08   # rms coupling from each neighbour
-    freq_offset: float = 2.0    # phase units (4096 per turn) per symbol
+    freq_offset: float = 2.0    # phase units (4096 per turn) per symbol, or one per carrier
     phase_noise: float = 1.5    # rms random-walk step, phase units per symbol
     snr_db: float      = 17.0   # symbol energy over noise
     ring: bool         = False
@@ -118,10 +118,13 @@ def receive(symbols, channel):
             own += weight * delayed(wave[index], shift)
         wave[index] = own
 
-    # common laser phase
+    # laser phase, with the offset common or per carrier
     step = 2 * np.pi / eq_model.PHASE_TURN
+    offset = channel.freq_offset
+    if np.ndim(offset):
+        offset = np.reshape(offset, (carriers, 1, 1))
     walk = np.cumsum(rng.normal(scale=channel.phase_noise / np.sqrt(2), size=samples))
-    phase = rng.uniform(0, 2 * np.pi) + step * (channel.freq_offset * np.arange(samples) / 2 + walk)
+    phase = rng.uniform(0, 2 * np.pi) + step * (offset * np.arange(samples) / 2 + walk)
     wave = wave * np.exp(1j * phase)
 
     # crosstalk from both neighbours
diff --git a/model/gen_cases.py b/model/gen_cases.py
index a700fa8..76ca678 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,6 +27,9 @@ SYNC_PERIOD = 1024
 ADAPT_QPSK  = eq_model.adapt_value(0, 1, 3, 5, 8)
 ADAPT_QAM16 = eq_model.adapt_value(1, 1, 3, 5, 8)
 
+# Frequency offset of each carrier in case cfo, phase units per symbol
+CFO_OFFSETS = (0.0, 0.01, -0.012, 0.3, 1.5, 2.5, -2.4, 3.7)
+
 # ----------------------------------------------------------------
 # Case assembly
 # ----------------------------------------------------------------
@@ -108,6 +111,15 @@ def build_cases():
                            eq_model.Settings(adapt=ADAPT_QPSK, train_len=512),
                            5000, [7, 56, 21, 2, 38, 63, 14, 0]))
 
+    # Taps frozen and a clean line, so the phase loop alone meets each
+    # carrier's own offset. Two offsets lie below the 1/64 unit of the
+    # frequency word, and 2.5 lies on the rounding point of rnd(f, 6).
+    cfo_line = channel.Channel(qam16=False, gain=0.85, isi=0.0, iq_skew=0.0, crosstalk=0.0,
+                               freq_offset=CFO_OFFSETS, phase_noise=0.0, snr_db=24.0, seed=15)
+    cases.append(line_case("cfo", cfo_line,
+                           eq_model.Settings(adapt=eq_model.adapt_value(0, 0, 3, 5, 8), train_len=256),
+                           12000, [0] * eq_model.CARRIERS))
+
     # Adaptation off and phase steps of 2**-15, so the phase stays 0 and the
     # outputs follow the deskewed samples.
     frozen_qpsk = eq_model.adapt_value(0, 0, 3, 15, 15)
diff --git a/model/test_model.py b/model/test_model.py
index a8e8d32..8f924e6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -385,10 +385,47 @@ def test_case_limits():
     for folder in gen_cases.CASES_DIR.iterdir():
         if (folder / "config.hex").exists():
             settings, stim, symbols = gen_cases.load_case(folder)
-            assert stim.cycles <= 5000
+            assert stim.cycles <= 12000
             assert len(gen_cases.read_lines(folder / "expect.hex")) == 16 * symbols
 
 
+# ----------------------------------------------------------------
+# Settled phase error under a constant offset
+# ----------------------------------------------------------------
+
+PHASE_SETTLE      = 6000
+PHASE_MEAN_LIMIT  = 1.0
+PHASE_MIN_SYMBOLS = 1000
+
+
+def phase_error(soft, qam16):
+    """Angle from each symbol's decision to its soft output, in phase steps."""
+    s_i, s_q = soft[..., 0], soft[..., 1]
+    d_i, d_q = eq_model.decide(s_i, qam16), eq_model.decide(s_q, qam16)
+    angle = np.arctan2(s_q * d_i - s_i * d_q, s_i * d_i + s_q * d_q)
+    return angle * eq_model.PHASE_TURN / (2 * np.pi)
+
+
+# The bar is 1.0 phase step on the mean of every tile. A loop whose frequency
+# integrator carries the offset without bias drives the mean detector output to
+# zero, so only the fixed-point path moves the mean. The table index rnd(theta, 2)
+# adds +0.5 step, the soft outputs' rounding adds no mean angle over the four
+# quadrants, and the integrator holds the noise of a mean over 6000 symbols far
+# below 0.5 step.
+def test_settled_phase_error():
+    settings, stim, symbols = gen_cases.load_case(gen_cases.CASES_DIR / "cfo")
+    result = eq_model.run(stim, settings, gen_cases.TAPS, symbols)
+    error = phase_error(result.trace.soft[PHASE_SETTLE:symbols], settings.qam16)
+    mean, spread = error.mean(axis=0), error.std(axis=0)
+    for tile in range(eq_model.TILES):
+        offset = gen_cases.CFO_OFFSETS[tile % eq_model.CARRIERS]
+        print(f"tile {tile:2d}  offset {offset:+6.3f}  mean {mean[tile]:+.2f}  "
+              f"spread {spread[tile]:.2f}  symbols {len(error)}")
+    assert len(error) >= PHASE_MIN_SYMBOLS
+    beyond = [tile for tile in range(eq_model.TILES) if abs(mean[tile]) > PHASE_MEAN_LIMIT]
+    assert not beyond, f"mean phase error beyond {PHASE_MEAN_LIMIT} step on tiles {beyond}"
+
+
 # ----------------------------------------------------------------
 # Plain run
 # ----------------------------------------------------------------
diff --git a/tb/README.rst b/tb/README.rst
index 9761205..6f07c70 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,7 +13,8 @@ eq_top Testbench
 ``eq_top_tb`` is the self-checking testbench of the whole macro. It places
 one ``eq_top`` as ``dut`` with its parameters untouched, drives the sample
 inputs and the AXI4-Lite port, and judges the outputs against the cases of
-the bit-exact reference model under ``tests/cases``. It was written from
+the bit-exact reference model, which it reads from ``tests/cases`` or from
+the folder given by ``+cases``. It was written from
 the specification alone. It never looks inside ``dut``, uses no DPI and
 writes no files, so that it runs unchanged on the RTL and on the netlists.
 
@@ -29,7 +30,7 @@ The bench consists of two files.
                                responses
    ==========================  ==================================================
 
-``clk`` takes its period from ``+period_ns`` (0.714 ns by default).
+``clk`` takes its period from ``+period_ns`` (section 3).
 ``aclk`` has twice that period and rises 50 ps after every other rising
 edge of ``clk``, which lies inside the divider's window of 0 to 100 ps
 (design review, DR-5). Both reset pins are asserted and released between
@@ -87,9 +88,23 @@ and 16 cycles.
 3. Runs
 =======
 
+The bench takes the plusargs below.
+
+.. table:: Plusargs
+
+   ===============  ===============  ==============================================
+   Plusarg          Default          Use
+   ===============  ===============  ==============================================
+   ``+test``        ``case``         run, from the table of runs
+   ``+case``        none             name of the case folder
+   ``+cases``       ``tests/cases``  folder that holds the case folders
+   ``+settle``      6000             first symbol measured by ``test=phase_error``
+   ``+period_ns``   0.714            ``clk`` period in ns
+   ===============  ===============  ==============================================
+
 Each run is one entry of plusargs, to which ``+period_ns`` is added last.
 The runs are listed below with the clock cycles that each takes. On the
-RTL all eleven together take about 6 s.
+RTL all twelve together take about 4 s.
 
 .. table:: Runs
 
@@ -108,6 +123,9 @@ RTL all eleven together take about 6 s.
                                                            early and late under the override, bit-exact
    ``+test=case +case=saturation``               2,040     taps, phase and frequency at their limits,
                                                            ``SAT_COUNT``
+   ``+test=phase_error +case=cfo +settle=6000``  13,240    own constant frequency offset per carrier,
+                                                           bit-exact, and the mean settled phase error of
+                                                           every tile, section 4.5
    ``+test=workload +case=workload``             6,240     sustained traffic, bit-exact, throughput figure
    ``+test=reset_clk +case=qpsk_train_dd``       9,230     ``rst_n`` alone, section 4.1
    ``+test=reset_axi +case=qam16_train_dd``      6,590     ``s_axi_aresetn`` alone, section 4.2
@@ -145,6 +163,8 @@ The grace times and limits that these checks use are given below.
    soft output deviation outside bit-exact runs          32
    stored frequency spread over the 16 tiles             96
    stored frequency change between snapshots             128
+   mean settled phase error of a tile, either way        1.0 step
+   settled symbols measured per tile, at least           1,000
    ====================================================  ============
 
 Every run checks the exchange outputs across each ``rst_n`` pulse.
@@ -252,6 +272,38 @@ override delays of ``63 - c``. It checks that ``sym_valid`` rises 16 symbols
 after the marker, and that a ``TRAIN_LEN`` written without apply does not
 change that.
 
+4.5 Settled Phase Error
+-----------------------
+
+This run plays a case exactly as ``test=case`` does, with every check of
+section 2. In addition it measures the phase error of every tile from
+``sym_soft``, from symbol ``+settle`` to the last expected symbol, where the
+marked symbol is symbol 0. The error is the angle from the tile's own
+decision ``d`` to its soft output ``s``, in phase steps of 1/4096 turn::
+
+   e = atan2(s_q*d_i - s_i*d_q, s_i*d_i + s_q*d_q) * 4096 / (2*pi)
+
+Here ``d`` is the slicer decision of the Sneezeweed-EQ Equalizer
+Specification, section 3.4, taken from ``s`` itself. After the case one
+line per tile gives the mean and the standard deviation (spread) of ``e``
+and the number of symbols measured::
+
+   PHASE tile <t> mean <m> spread <s> symbols <n>
+
+A tile fails when its mean lies more than 1.0 step from zero, or when
+fewer than 1,000 symbols were measured. The spread is printed and not
+judged. The model test ``test_settled_phase_error`` makes the same
+measurement on case ``cfo``, with the same bar.
+
+The bar follows from the phase loop (Sneezeweed-EQ Equalizer
+Specification, section 3.5). When the frequency integrator carries a
+constant offset without bias, the loop drives the mean detector output to
+zero, and the mean error is only what the fixed-point path adds. The table index ``phi = rnd(theta, 2)`` rounds
+two bits half up, which adds +0.5 step on average. The half-up rounding
+of the soft outputs adds no mean angle over the four quadrants. The rest
+is the noise of a mean over 6,000 symbols, which the loop's integrator
+keeps far below 0.5 step. The bar is therefore 1.0 step.
+
 5. Choices Where the Specification Is Silent
 ============================================
 
diff --git a/tb/eq_top_tb.sv b/tb/eq_top_tb.sv
index f6bea84..e8a3913 100644
--- a/tb/eq_top_tb.sv
+++ b/tb/eq_top_tb.sv
@@ -32,6 +32,13 @@ module eq_top_tb;
   localparam int REFUSED_TILE     = 5;
   localparam int TAP_TILES [4]    = '{0, 7, 8, 15};
 
+  // Settled phase error, in phase steps of 1/4096 turn
+  localparam real PHASE_TURN        = 4096.0;
+  localparam real PI                = 3.14159265358979323846;
+  localparam real PHASE_MEAN_LIMIT  = 1.0;
+  localparam int  PHASE_MIN_SYMBOLS = 1000;
+  localparam int  SETTLE_SYMBOLS    = 6000;
+
   // The cases are built for TAPS = 3
   localparam int TAPS              = 3;
   localparam int TAP_WORDS         = 3 * TAPS;
@@ -237,6 +244,7 @@ module eq_top_tb;
 
   string test_name;
   string case_name;
+  string cases_folder;
   int    errors;
   int    cycle;
 
@@ -287,7 +295,7 @@ module eq_top_tb;
   task automatic load_case();
     string folder;
     bit    found;
-    folder = {"tests/cases/", case_name};
+    folder = {cases_folder, "/", case_name};
     for (int i = 0; i < 15; i++) config_values[i] = '1;
     for (int i = 0; i < 9; i++) status_values[i] = '1;
     for (int i = 0; i < 32; i++) count_values[i] = '1;
@@ -511,6 +519,64 @@ module eq_top_tb;
     soft_deviation_max      = 0;
   endtask
 
+  // ----------------------------------------------------------------
+  // Settled phase error
+  // ----------------------------------------------------------------
+
+  bit  phase_watch;
+  int  settle_symbols;
+  real phase_sum    [TILES];
+  real phase_square [TILES];
+  int  phase_count  [TILES];
+
+  initial begin
+    phase_watch = 0;
+    for (int t = 0; t < TILES; t++) begin
+      phase_sum[t]    = 0.0;
+      phase_square[t] = 0.0;
+      phase_count[t]  = 0;
+    end
+  end
+
+  // Angle from the tile's own decision to its soft output
+  function automatic real phase_error(input int soft_i, input int soft_q, input bit qam);
+    int d_i;
+    int d_q;
+    d_i = decide(soft_i, qam);
+    d_q = decide(soft_q, qam);
+    return $atan2(real'(soft_q * d_i - soft_i * d_q), real'(soft_i * d_i + soft_q * d_q)) * PHASE_TURN / (2.0 * PI);
+  endfunction
+
+  function automatic void measure_phase(input int k);
+    real error;
+    if (k < settle_symbols) return;
+    for (int t = 0; t < TILES; t++) begin
+      error = phase_error(int'($signed(sym_soft[16 * t +: 8])), int'($signed(sym_soft[16 * t + 8 +: 8])), qam16);
+      phase_sum[t]    += error;
+      phase_square[t] += error * error;
+      phase_count[t]++;
+    end
+  endfunction
+
+  task automatic judge_phase();
+    real mean;
+    real variance;
+    for (int t = 0; t < TILES; t++) begin
+      mean     = 0.0;
+      variance = 0.0;
+      if (phase_count[t] > 0) begin
+        mean     = phase_sum[t] / phase_count[t];
+        variance = phase_square[t] / phase_count[t] - mean * mean;
+      end
+      if (variance < 0.0) variance = 0.0;
+      $display("PHASE tile %0d mean %0.2f spread %0.2f symbols %0d", t, mean, $sqrt(variance), phase_count[t]);
+      if (phase_count[t] < PHASE_MIN_SYMBOLS)
+        fail($sformatf("tile %0d: %0d settled symbols measured, at least %0d needed", t, phase_count[t], PHASE_MIN_SYMBOLS));
+      else if (mean > PHASE_MEAN_LIMIT || mean < -PHASE_MEAN_LIMIT)
+        fail($sformatf("tile %0d: mean settled phase error %0.2f steps, limit %0.1f", t, mean, PHASE_MEAN_LIMIT));
+    end
+  endtask
+
   // Words as the pins take them, counted on the rising edge to stay clear
   // of the stimulus, which changes on the falling one.
   always @(posedge clk) begin
@@ -562,6 +628,7 @@ module eq_top_tb;
       end
       if (started && symbol_index < expect_symbols) begin
         compare_symbol(symbol_index);
+        if (phase_watch) measure_phase(symbol_index);
         symbol_index++;
       end
     end
@@ -1035,6 +1102,17 @@ module eq_top_tb;
       fail($sformatf("throughput %0.3f symbols per cycle over %0d cycles, expected %0d", symbols_per_cycle, window_cycles, TILES));
   endtask
 
+  // ----------------------------------------------------------------
+  // Run: one case, bit-exact, with its settled phase error
+  // ----------------------------------------------------------------
+
+  task automatic test_phase_error();
+    phase_watch = 1;
+    test_case();
+    phase_watch = 0;
+    judge_phase();
+  endtask
+
   // ----------------------------------------------------------------
   // Run: rst_n alone
   // ----------------------------------------------------------------
@@ -1888,9 +1966,11 @@ module eq_top_tb;
     s_axi_aresetn = 1'b0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "case";
     if (!$value$plusargs("case=%s", case_name)) case_name = "";
+    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
+    if (!$value$plusargs("settle=%d", settle_symbols)) settle_symbols = SETTLE_SYMBOLS;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
     $display("test %s case %s clk %0.3f ns", test_name, case_name, period_ns);
-    if (!(test_name inside {"case", "workload", "reset_clk", "reset_axi", "snapshot", "regs"})) begin
+    if (!(test_name inside {"case", "phase_error", "workload", "reset_clk", "reset_axi", "snapshot", "regs"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1912,6 +1992,14 @@ module eq_top_tb;
     end
   end
 
+  initial begin
+    #0.001;
+    if (test_name == "phase_error") begin
+      test_phase_error();
+      -> run_done;
+    end
+  end
+
   initial begin
     #0.001;
     if (test_name == "workload") begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 18cd093..04d56f8 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -47,6 +47,8 @@ The cases and their register settings are listed below.
    ``qam16_train_dd``   0x8533      1536       0     4000    3920     the same in 16QAM
    ``ring_exchange``    0x8532      1024       1     2500    2420     strong crosstalk across both macro edges
    ``workload``         0x8532      512        0     5000    4920     sustained traffic, all tiles valid
+   ``cfo``              0x8530      256        0     12000   11920    own constant frequency offset per carrier,
+                                                                      taps frozen, settled phase error
    ``deskew_edges``     0xFF30      64         0     710     610      marker leads at the limits, no adaptation
    ``deskew_override``  0xFF31      0          1     650     550      override delays 0 and 63, Track from start
    ``saturation``       0x0003      200        1     800     720      all steps 1, every limit reached
@@ -64,6 +66,7 @@ it, and each carrier's marker leads it by a fixed number of cycles.
    ``qam16_train_dd``   60  0   33  12  1   47  63  20
    ``ring_exchange``    0   5   10  15  20  25  30  35
    ``workload``         7   56  21  2   38  63  14  0
+   ``cfo``              0   0   0   0   0   0   0   0
    ===================  ==  ==  ==  ==  ==  ==  ==  ==
 
 The marker cases use random samples and place the markers per sync as
@@ -106,26 +109,41 @@ soft output follows the own main-tap sample of its tile. In
 =============
 
 All carriers and both polarizations share one laser, so the frequency
-offset and phase noise are common. The impairments are applied in the order
-of the table below, at T/2 spacing. Crosstalk at the chip edge is left out
-unless the case is a ring, because the bench feeds zeros there.
+offset and phase noise are common, except in ``cfo``. The impairments are
+applied in the order of the table below, at T/2 spacing. Crosstalk at the
+chip edge is left out unless the case is a ring, because the bench feeds
+zeros there.
 
 .. table:: Line parameters
 
-   =============================  =============  ==============  =============  ==========
-   Parameter                      qpsk_train_dd  qam16_train_dd  ring_exchange  workload
-   =============================  =============  ==============  =============  ==========
-   Raised-cosine roll-off         0.1            0.1             0.1            0.1
-   Gain per decision level        0.85           0.75            0.8            0.9
-   ISI echoes at -1 and +1 T/2    0.08 rms       0.08 rms        0.06 rms       0.08 rms
-   ISI echo at +2 T/2             0.04 rms       0.04 rms        0.03 rms       0.04 rms
-   Frequency offset (units/sym)   5.0            -4.0            3.0            2.0
-   Phase noise step (units/sym)   6.0 rms        4.0 rms         6.0 rms        6.0 rms
-   Crosstalk per neighbour        0.08 rms       0.08 rms        0.15 rms       0.10 rms
-   Largest IQ skew (T/2)          0.25           0.25            0.2            0.25
-   SNR (dB)                       17             24              18             17
-   Clipped samples                0.55%          0.54%           0.33%          0.79%
-   =============================  =============  ==============  =============  ==========
+   =============================  =============  ==============  =============  ==========  ===========
+   Parameter                      qpsk_train_dd  qam16_train_dd  ring_exchange  workload    cfo
+   =============================  =============  ==============  =============  ==========  ===========
+   Raised-cosine roll-off         0.1            0.1             0.1            0.1         0.1
+   Gain per decision level        0.85           0.75            0.8            0.9         0.85
+   ISI echoes at -1 and +1 T/2    0.08 rms       0.08 rms        0.06 rms       0.08 rms    0
+   ISI echo at +2 T/2             0.04 rms       0.04 rms        0.03 rms       0.04 rms    0
+   Frequency offset (units/sym)   5.0            -4.0            3.0            2.0         per carrier
+   Phase noise step (units/sym)   6.0 rms        4.0 rms         6.0 rms        6.0 rms     0
+   Crosstalk per neighbour        0.08 rms       0.08 rms        0.15 rms       0.10 rms    0
+   Largest IQ skew (T/2)          0.25           0.25            0.2            0.25        0
+   SNR (dB)                       17             24              18             17          24
+   Clipped samples                0.55%          0.54%           0.33%          0.79%       0.19%
+   =============================  =============  ==============  =============  ==========  ===========
+
+In ``cfo`` each carrier has its own offset, which both of its
+polarizations share, as given in the table below.
+
+.. table:: Frequency offsets of cfo (units per symbol)
+
+   =====  =====  ======  =====  =====  =====  =====  =====
+   c0     c1     c2      c3     c4     c5     c6     c7
+   =====  =====  ======  =====  =====  =====  =====  =====
+   0      0.01   -0.012  0.3    1.5    2.5    -2.4   3.7
+   =====  =====  ======  =====  =====  =====  =====  =====
+
+The offsets of carriers 1 and 2 are smaller than the 1/64 unit of the
+frequency word, and 2.5 lies on the rounding point of ``rnd(f, 6)``.
 
 Phase units are 4,096 per turn, so one unit per symbol is 342 kHz at
 1.4 GBd. The crosstalk is a real 2x2 mixing of the neighbour's I and Q at
@@ -148,8 +166,13 @@ over Track. SNR is the mean symbol energy over that error.
    ``qam16_train_dd``   18.9                19.4        38,144          2
    ``ring_exchange``    14.9                15.5        22,336          0
    ``workload``         13.8                15.2        70,528          0
+   ``cfo``              6.5                 15.8        186,624         0
    ===================  ==================  ==========  ==============  ==================
 
+In ``cfo`` the taps stay at their reset values and the loop starts from a
+random phase with its frequency at 0. It is still pulling in during part
+of the 256 training symbols, so ``ERR_COUNT`` reads 33 to 97.
+
 Run with ring = 0, the ``ring_exchange`` stimulus raises the Track error of
 the edge tiles 0, 7, 8 and 15 by 1.2 to 3.2 times, so the exchange at both
 macro edges matters to the result and not only to the bit-exact compare.
