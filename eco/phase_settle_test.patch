diff --git a/design.json b/design.json
index 5440c46..627a157 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=case +case=deskew_edges",
       "+test=case +case=deskew_override",
       "+test=case +case=saturation",
-      "+test=phase_error +case=cfo +settle=6000",
+      "+test=phase_error +case=cfo,settle_qpsk_low,settle_qpsk_high,settle_qam16_low,settle_qam16_high +settle=6000,2000,70000,2000,70000",
       "+test=workload +case=workload",
       "+test=reset_clk +case=qpsk_train_dd",
       "+test=reset_axi +case=qam16_train_dd",
diff --git a/designs/eq_tile.json b/designs/eq_tile.json
index abd662c..2445f63 100644
--- a/designs/eq_tile.json
+++ b/designs/eq_tile.json
@@ -67,7 +67,7 @@
       "+test=case +case=deskew_edges",
       "+test=case +case=deskew_override",
       "+test=case +case=saturation",
-      "+test=phase_error +case=cfo +settle=6000",
+      "+test=phase_error +case=cfo,settle_qpsk_low,settle_qpsk_high,settle_qam16_low,settle_qam16_high +settle=6000,2000,70000,2000,70000",
       "+test=workload +case=workload",
       "+test=reset_clk +case=qpsk_train_dd",
       "+test=reset_axi +case=qam16_train_dd",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 76ca678..4fe2ebf 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -30,6 +30,19 @@ ADAPT_QAM16 = eq_model.adapt_value(1, 1, 3, 5, 8)
 # Frequency offset of each carrier in case cfo, phase units per symbol
 CFO_OFFSETS = (0.0, 0.01, -0.012, 0.3, 1.5, 2.5, -2.4, 3.7)
 
+# Settled phase error at the lowest and the highest mu_freq at which the
+# loop settles, per format: qam16, mu_phase, mu_freq, first symbol
+# measured, cycles. The slow pole's time constant is about
+# 2**(mu_freq - mu_phase + 6) symbols, and the first symbol measured
+# lies more than four of them after training.
+SETTLE_OFFSETS = (0.77, -0.77, 0.5, -0.5, 0.3, -0.3, 0.01, -0.01)
+SETTLE_CASES = {
+    "settle_qpsk_low":   (0, 4, 2,  2000,  20200),
+    "settle_qpsk_high":  (0, 7, 15, 70000, 88200),
+    "settle_qam16_low":  (1, 4, 3,  2000,  20200),
+    "settle_qam16_high": (1, 7, 15, 70000, 88200),
+}
+
 # ----------------------------------------------------------------
 # Case assembly
 # ----------------------------------------------------------------
@@ -120,6 +133,14 @@ def build_cases():
                            eq_model.Settings(adapt=eq_model.adapt_value(0, 0, 3, 5, 8), train_len=256),
                            12000, [0] * eq_model.CARRIERS))
 
+    # A line whose only impairment is noise, with a long preamble, so the
+    # loop is locked when it turns decision-directed
+    for seed, (name, (qam16, mu_phase, mu_freq, _, cycles)) in enumerate(SETTLE_CASES.items(), 16):
+        settle_line = channel.Channel(qam16=bool(qam16), gain=0.85, isi=0.0, iq_skew=0.0, crosstalk=0.0,
+                                      freq_offset=SETTLE_OFFSETS, phase_noise=0.0, snr_db=30.0, seed=seed)
+        settings = eq_model.Settings(adapt=eq_model.adapt_value(qam16, 0, 3, mu_phase, mu_freq), train_len=2048)
+        cases.append(line_case(name, settle_line, settings, cycles, [0] * eq_model.CARRIERS))
+
     # Adaptation off and phase steps of 2**-15, so the phase stays 0 and the
     # outputs follow the deskewed samples.
     frozen_qpsk = eq_model.adapt_value(0, 0, 3, 15, 15)
diff --git a/model/test_model.py b/model/test_model.py
index 265f807..9ae68aa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -386,12 +386,13 @@ def test_cases_match_model():
 
 
 def test_case_limits():
+    # The four settle cases of 88,200 cycles hold about 49 MB of the total
     total = sum(path.stat().st_size for path in gen_cases.CASES_DIR.rglob("*") if path.is_file())
-    assert total < 8 * 2 ** 20
+    assert total < 64 * 2 ** 20
     for folder in gen_cases.CASES_DIR.iterdir():
         if (folder / "config.hex").exists():
             settings, stim, symbols = gen_cases.load_case(folder)
-            assert stim.cycles <= 12000
+            assert stim.cycles <= 88200
             assert len(gen_cases.read_lines(folder / "expect.hex")) == 16 * symbols
 
 
@@ -432,6 +433,24 @@ def test_settled_phase_error():
     assert not beyond, f"mean phase error beyond {PHASE_MEAN_LIMIT} step on tiles {beyond}"
 
 
+# The same bar at the lowest and the highest mu_freq at which the loop
+# settles, in both formats, each case measured from its own first symbol
+def test_settled_phase_error_range():
+    misses = []
+    for name, (_, _, _, first, _) in sorted(gen_cases.SETTLE_CASES.items()):
+        settings, stim, symbols = gen_cases.load_case(gen_cases.CASES_DIR / name)
+        result = eq_model.run(stim, settings, gen_cases.TAPS, symbols)
+        error = phase_error(result.trace.soft[first:symbols], settings.qam16)
+        mean, spread = error.mean(axis=0), error.std(axis=0)
+        for tile in range(eq_model.TILES):
+            offset = gen_cases.SETTLE_OFFSETS[tile % eq_model.CARRIERS]
+            print(f"{name} mu_freq {settings.mu_freq:2d} tile {tile:2d}  offset {offset:+6.3f}  "
+                  f"mean {mean[tile]:+.2f}  spread {spread[tile]:.2f}  symbols {len(error)}")
+        assert len(error) >= PHASE_MIN_SYMBOLS
+        misses += [f"{name} tile {tile}" for tile in range(eq_model.TILES) if abs(mean[tile]) > PHASE_MEAN_LIMIT]
+    assert not misses, f"mean phase error beyond {PHASE_MEAN_LIMIT} step on {', '.join(misses)}"
+
+
 # ----------------------------------------------------------------
 # Plain run
 # ----------------------------------------------------------------
diff --git a/tb/README.rst b/tb/README.rst
index 2dabfea..12be076 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,43 +96,49 @@ The bench takes the plusargs below.
    Plusarg          Default          Use
    ===============  ===============  ==============================================
    ``+test``        ``case``         run, from the table of runs
-   ``+case``        none             name of the case folder
+   ``+case``        none             name of the case folder, or for
+                                     ``test=phase_error`` a comma list of them
    ``+cases``       ``tests/cases``  folder that holds the case folders
-   ``+settle``      6000             first symbol measured by ``test=phase_error``
+   ``+settle``      6000             first symbol measured by ``test=phase_error``,
+                                     a comma list with one entry per case
    ``+period_ns``   0.714            ``clk`` period in ns
    ===============  ===============  ==============================================
 
 Each run is one entry of plusargs, to which ``+period_ns`` is added last.
 The runs are listed below with the clock cycles that each takes. On the
-RTL all twelve together take about 4 s.
+RTL all twelve together take about 32 s.
 
 .. table:: Runs
 
-   ============================================  ========  ===================================================
-   Plusargs                                      Cycles    Checks
-   ============================================  ========  ===================================================
-   ``+test=case +case=qpsk_train_dd``            4,240     QPSK, training then decision-directed, frequency
-                                                           offset and phase noise, bit-exact
-   ``+test=case +case=qam16_train_dd``           5,240     the same in 16QAM
-   ``+test=case +case=ring_exchange``            3,740     ring of copies, so neighbour words cross both
-                                                           macro edges, bit-exact
-   ``+test=case +case=deskew_edges``             1,950     markers 0, 1, 62, 63 and 64 cycles ahead of
-                                                           ``smp_sync`` and 1 after it, every carrier
-                                                           early once and late once, bit-exact
-   ``+test=case +case=deskew_override``          1,890     override delays of 0 and 63, every carrier
-                                                           early and late under the override, bit-exact
-   ``+test=case +case=saturation``               2,040     taps, phase and frequency at their limits,
-                                                           ``SAT_COUNT``
-   ``+test=phase_error +case=cfo +settle=6000``  13,240    own constant frequency offset per carrier,
-                                                           bit-exact, and the mean settled phase error of
-                                                           every tile, section 4.5
-   ``+test=workload +case=workload``             6,240     sustained traffic, bit-exact, throughput figure
-   ``+test=reset_clk +case=qpsk_train_dd``       9,230     ``rst_n`` alone, section 4.1
-   ``+test=reset_axi +case=qam16_train_dd``      6,590     ``s_axi_aresetn`` alone, section 4.2
-   ``+test=snapshot +case=qam16_train_dd``       31,630    phase capture, snapshots and warm restarts,
-                                                           section 4.3
-   ``+test=regs``                                7,300     register map, section 4.4
-   ============================================  ========  ===================================================
+   ====================================================  ========  ===================================================
+   Plusargs                                              Cycles    Checks
+   ====================================================  ========  ===================================================
+   ``+test=case +case=qpsk_train_dd``                    4,240     QPSK, training then decision-directed, frequency
+                                                                   offset and phase noise, bit-exact
+   ``+test=case +case=qam16_train_dd``                   5,240     the same in 16QAM
+   ``+test=case +case=ring_exchange``                    3,740     ring of copies, so neighbour words cross both
+                                                                   macro edges, bit-exact
+   ``+test=case +case=deskew_edges``                     1,950     markers 0, 1, 62, 63 and 64 cycles ahead of
+                                                                   ``smp_sync`` and 1 after it, every carrier
+                                                                   early once and late once, bit-exact
+   ``+test=case +case=deskew_override``                  1,890     override delays of 0 and 63, every carrier
+                                                                   early and late under the override, bit-exact
+   ``+test=case +case=saturation``                       2,040     taps, phase and frequency at their limits,
+                                                                   ``SAT_COUNT``
+   ``+test=phase_error +case=<list> +settle=<list>``     234,954   cases ``cfo``, ``settle_qpsk_low``,
+                                                                   ``settle_qpsk_high``, ``settle_qam16_low`` and
+                                                                   ``settle_qam16_high`` in turn, first symbols
+                                                                   6000, 2000, 70000, 2000 and 70000: own constant
+                                                                   frequency offset per carrier, bit-exact, and
+                                                                   the mean settled phase error of every tile,
+                                                                   section 4.5
+   ``+test=workload +case=workload``                     6,240     sustained traffic, bit-exact, throughput figure
+   ``+test=reset_clk +case=qpsk_train_dd``               9,230     ``rst_n`` alone, section 4.1
+   ``+test=reset_axi +case=qam16_train_dd``              6,590     ``s_axi_aresetn`` alone, section 4.2
+   ``+test=snapshot +case=qam16_train_dd``               31,630    phase capture, snapshots and warm restarts,
+                                                                   section 4.3
+   ``+test=regs``                                        7,300     register map, section 4.4
+   ====================================================  ========  ===================================================
 
 A run passes when its last line is ``BENCH PASS``. Each failed check prints
 a line starting with ``ERROR`` that gives the case, the cycle, the tile and
@@ -315,9 +321,10 @@ change that.
 4.5 Settled Phase Error
 -----------------------
 
-This run plays a case exactly as ``test=case`` does, with every check of
-section 2. In addition it measures the phase error of every tile from
-``sym_soft``, from symbol ``+settle`` to the last expected symbol, where the
+This run plays each case of its list in turn exactly as ``test=case``
+does, from a reset of both domains, with every check of section 2. In
+addition it measures the phase error of every tile from ``sym_soft``, from
+the case's entry of ``+settle`` to the last expected symbol, where the
 marked symbol is symbol 0. The error is the angle from the tile's own
 decision ``d`` to its soft output ``s``, in phase steps of 1/4096 turn::
 
@@ -328,12 +335,19 @@ Specification, section 3.4, taken from ``s`` itself. After the case one
 line per tile gives the mean and the standard deviation (spread) of ``e``
 and the number of symbols measured::
 
-   PHASE tile <t> mean <m> spread <s> symbols <n>
+   PHASE <case> tile <t> mean <m> spread <s> symbols <n>
 
 A tile fails when its mean lies more than 1.0 step from zero, or when
 fewer than 1,000 symbols were measured. The spread is printed and not
-judged. The model test ``test_settled_phase_error`` makes the same
-measurement on case ``cfo``, with the same bar.
+judged. The model tests ``test_settled_phase_error`` and
+``test_settled_phase_error_range`` make the same measurement on the same
+cases, with the same bar.
+
+Case ``cfo`` runs at ``mu_freq`` 8. The four ``settle_*`` cases run each
+format at the lowest ``mu_freq`` at which the loop settles and at the
+highest of the field, 15, and measure from more than four time constants
+of the loop's slow pole after training (``tests/cases``, section 2). The
+five cases share one run, since sign-off allows twelve runs.
 
 The bar follows from the phase loop (Sneezeweed-EQ Equalizer
 Specification, section 3.5). When the frequency integrator carries a
@@ -341,8 +355,8 @@ constant offset without bias, the loop drives the mean detector output to
 zero, and the mean error is only what the fixed-point path adds. The table index ``phi = rnd(theta, 2)`` rounds
 two bits half up, which adds +0.5 step on average. The half-up rounding
 of the soft outputs adds no mean angle over the four quadrants. The rest
-is the noise of a mean over 6,000 symbols, which the loop's integrator
-keeps far below 0.5 step. The bar is therefore 1.0 step.
+is the noise of a mean over 6,000 to 18,000 symbols, which stays below
+0.5 step. The bar is therefore 1.0 step.
 
 5. Choices Where the Specification Is Silent
 ============================================
diff --git a/tb/eq_top_tb.sv b/tb/eq_top_tb.sv
index a23a8fb..38b2158 100644
--- a/tb/eq_top_tb.sv
+++ b/tb/eq_top_tb.sv
@@ -14,8 +14,8 @@ module eq_top_tb;
 
   localparam int TILES           = 16;
   localparam int CARRIERS        = 8;
-  localparam int MAX_STIM_CYCLES = 32768;
-  localparam int MAX_SYMBOLS     = 32768;
+  localparam int MAX_STIM_CYCLES = 98304;
+  localparam int MAX_SYMBOLS     = 98304;
   localparam int LEAD_IN         = 80;
   localparam int RESET_GRACE     = 16;
   localparam int RESET_LENGTH    = 48;
@@ -296,6 +296,8 @@ module eq_top_tb;
   task automatic load_case();
     string folder;
     bit    found;
+    int    errors_before;
+    errors_before = errors;
     folder = {cases_folder, "/", case_name};
     for (int i = 0; i < 15; i++) config_values[i] = '1;
     for (int i = 0; i < 9; i++) status_values[i] = '1;
@@ -345,7 +347,7 @@ module eq_top_tb;
     for (int k = 0; k < MAX_SYMBOLS; k++) begin
       mark_expected[k] = (first_sync_line + k < stim_cycles) ? stim_lines[first_sync_line + k][456] : 1'b0;
     end
-    if (errors != 0) finish_run();
+    if (errors != errors_before) finish_run();
     $display("case %s: %0d cycles, %0d symbols, ADAPT 0x%04h, TRAIN_LEN %0d, ring %0d",
              case_name, stim_cycles, expect_symbols, config_values[0], train_len, ring_mode);
   endtask
@@ -524,8 +526,9 @@ module eq_top_tb;
   // Settled phase error
   // ----------------------------------------------------------------
 
-  bit  phase_watch;
-  int  settle_symbols;
+  bit    phase_watch;
+  int    settle_symbols;
+  string settle_list;
   real phase_sum    [TILES];
   real phase_square [TILES];
   int  phase_count  [TILES];
@@ -570,7 +573,7 @@ module eq_top_tb;
         variance = phase_square[t] / phase_count[t] - mean * mean;
       end
       if (variance < 0.0) variance = 0.0;
-      $display("PHASE tile %0d mean %0.2f spread %0.2f symbols %0d", t, mean, $sqrt(variance), phase_count[t]);
+      $display("PHASE %s tile %0d mean %0.2f spread %0.2f symbols %0d", case_name, t, mean, $sqrt(variance), phase_count[t]);
       if (phase_count[t] < PHASE_MIN_SYMBOLS)
         fail($sformatf("tile %0d: %0d settled symbols measured, at least %0d needed", t, phase_count[t], PHASE_MIN_SYMBOLS));
       else if (mean > PHASE_MEAN_LIMIT || mean < -PHASE_MEAN_LIMIT)
@@ -1107,11 +1110,46 @@ module eq_top_tb;
   // Run: one case, bit-exact, with its settled phase error
   // ----------------------------------------------------------------
 
+  // The case names and first symbols of one run are comma lists of
+  // equal length, so that several cases share one run
+  function automatic void split_list(input string text, ref string items [$]);
+    int start;
+    items.delete();
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        items.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   task automatic test_phase_error();
-    phase_watch = 1;
-    test_case();
-    phase_watch = 0;
-    judge_phase();
+    string names   [$];
+    string settles [$];
+    split_list(case_name, names);
+    split_list(settle_list, settles);
+    if (settle_list == "") begin
+      settles.delete();
+      foreach (names[i]) settles.push_back($sformatf("%0d", SETTLE_SYMBOLS));
+    end
+    if (names.size() != settles.size()) begin
+      fail($sformatf("%0d cases and %0d first symbols", names.size(), settles.size()));
+      return;
+    end
+    foreach (names[i]) begin
+      case_name      = names[i];
+      settle_symbols = settles[i].atoi();
+      for (int t = 0; t < TILES; t++) begin
+        phase_sum[t]    = 0.0;
+        phase_square[t] = 0.0;
+        phase_count[t]  = 0;
+      end
+      phase_watch = 1;
+      test_case();
+      phase_watch = 0;
+      judge_phase();
+    end
   endtask
 
   // ----------------------------------------------------------------
@@ -2017,7 +2055,7 @@ module eq_top_tb;
     if (!$value$plusargs("test=%s", test_name)) test_name = "case";
     if (!$value$plusargs("case=%s", case_name)) case_name = "";
     if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
-    if (!$value$plusargs("settle=%d", settle_symbols)) settle_symbols = SETTLE_SYMBOLS;
+    if (!$value$plusargs("settle=%s", settle_list)) settle_list = "";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
     $display("test %s case %s clk %0.3f ns", test_name, case_name, period_ns);
     if (!(test_name inside {"case", "phase_error", "workload", "reset_clk", "reset_axi", "snapshot", "regs"})) begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 04d56f8..2819dd4 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -40,19 +40,23 @@ The cases and their register settings are listed below.
 
 .. table:: Cases
 
-   ===================  ==========  =========  ====  ======  =======  ============================================
-   Case                 ADAPT       TRAIN_LEN  Ring  Cycles  Symbols  Purpose
-   ===================  ==========  =========  ====  ======  =======  ============================================
-   ``qpsk_train_dd``    0x8532      1024       0     3000    2920     QPSK training then decision-directed
-   ``qam16_train_dd``   0x8533      1536       0     4000    3920     the same in 16QAM
-   ``ring_exchange``    0x8532      1024       1     2500    2420     strong crosstalk across both macro edges
-   ``workload``         0x8532      512        0     5000    4920     sustained traffic, all tiles valid
-   ``cfo``              0x8530      256        0     12000   11920    own constant frequency offset per carrier,
-                                                                      taps frozen, settled phase error
-   ``deskew_edges``     0xFF30      64         0     710     610      marker leads at the limits, no adaptation
-   ``deskew_override``  0xFF31      0          1     650     550      override delays 0 and 63, Track from start
-   ``saturation``       0x0003      200        1     800     720      all steps 1, every limit reached
-   ===================  ==========  =========  ====  ======  =======  ============================================
+   =====================  ==========  =========  ====  ======  =======  ============================================
+   Case                   ADAPT       TRAIN_LEN  Ring  Cycles  Symbols  Purpose
+   =====================  ==========  =========  ====  ======  =======  ============================================
+   ``qpsk_train_dd``      0x8532      1024       0     3000    2920     QPSK training then decision-directed
+   ``qam16_train_dd``     0x8533      1536       0     4000    3920     the same in 16QAM
+   ``ring_exchange``      0x8532      1024       1     2500    2420     strong crosstalk across both macro edges
+   ``workload``           0x8532      512        0     5000    4920     sustained traffic, all tiles valid
+   ``cfo``                0x8530      256        0     12000   11920    own constant frequency offset per carrier,
+                                                                        taps frozen, settled phase error
+   ``settle_qpsk_low``    0x2430      2048       0     20200   20120    settled phase error at ``mu_freq`` 2, QPSK
+   ``settle_qpsk_high``   0xF730      2048       0     88200   88120    settled phase error at ``mu_freq`` 15, QPSK
+   ``settle_qam16_low``   0x3431      2048       0     20200   20120    settled phase error at ``mu_freq`` 3, 16QAM
+   ``settle_qam16_high``  0xF731      2048       0     88200   88120    settled phase error at ``mu_freq`` 15, 16QAM
+   ``deskew_edges``       0xFF30      64         0     710     610      marker leads at the limits, no adaptation
+   ``deskew_override``    0xFF31      0          1     650     550      override delays 0 and 63, Track from start
+   ``saturation``         0x0003      200        1     800     720      all steps 1, every limit reached
+   =====================  ==========  =========  ====  ======  =======  ============================================
 
 The line cases send ``smp_sync`` at cycle 80 and every 1,024 cycles after
 it, and each carrier's marker leads it by a fixed number of cycles.
@@ -67,6 +71,7 @@ it, and each carrier's marker leads it by a fixed number of cycles.
    ``ring_exchange``    0   5   10  15  20  25  30  35
    ``workload``         7   56  21  2   38  63  14  0
    ``cfo``              0   0   0   0   0   0   0   0
+   ``settle_*``         0   0   0   0   0   0   0   0
    ===================  ==  ==  ==  ==  ==  ==  ==  ==
 
 The marker cases use random samples and place the markers per sync as
@@ -145,6 +150,21 @@ polarizations share, as given in the table below.
 The offsets of carriers 1 and 2 are smaller than the 1/64 unit of the
 frequency word, and 2.5 lies on the rounding point of ``rnd(f, 6)``.
 
+The four ``settle_*`` cases use the line of ``cfo`` at an SNR of 30 dB,
+with the offsets below, seeds 16 to 19 in the order of the cases table, a
+preamble of 2,048 symbols and the taps frozen. The lowest ``mu_freq`` is
+the lowest at which the loop settles in that format, with ``mu_phase`` 4.
+At ``mu_freq`` 15 ``mu_phase`` is 7, so the slow pole's time constant is
+about 16,384 symbols, and the phase error is measured from symbol 70,000.
+
+.. table:: Frequency offsets of the settle cases (units per symbol)
+
+   =====  =====  =====  =====  =====  =====  =====  =====
+   c0     c1     c2     c3     c4     c5     c6     c7
+   =====  =====  =====  =====  =====  =====  =====  =====
+   0.77   -0.77  0.5    -0.5   0.3    -0.3   0.01   -0.01
+   =====  =====  =====  =====  =====  =====  =====  =====
+
 Phase units are 4,096 per turn, so one unit per symbol is 342 kHz at
 1.4 GBd. The crosstalk is a real 2x2 mixing of the neighbour's I and Q at
 T/2 offsets -1, 0 and +1, with weights 0.4, 1 and 0.4. Samples are rounded
@@ -159,15 +179,19 @@ over Track. SNR is the mean symbol energy over that error.
 
 .. table:: Model results
 
-   ===================  ==================  ==========  ==============  ==================
-   Case                 Training SNR (dB)   Track SNR   Track symbols   Track symbol errors
-   ===================  ==================  ==========  ==============  ==================
-   ``qpsk_train_dd``    15.4                15.6        30,336          0
-   ``qam16_train_dd``   18.9                19.4        38,144          2
-   ``ring_exchange``    14.9                15.5        22,336          0
-   ``workload``         13.8                15.2        70,528          0
-   ``cfo``              6.5                 15.8        186,624         0
-   ===================  ==================  ==========  ==============  ==================
+   =====================  ==================  ==========  ==============  ==================
+   Case                   Training SNR (dB)   Track SNR   Track symbols   Track symbol errors
+   =====================  ==================  ==========  ==============  ==================
+   ``qpsk_train_dd``      15.4                15.6        30,336          0
+   ``qam16_train_dd``     18.9                19.4        38,144          2
+   ``ring_exchange``      14.9                15.5        22,336          0
+   ``workload``           13.8                15.2        70,528          0
+   ``cfo``                6.5                 15.8        186,624         0
+   ``settle_qpsk_low``    16.1                16.2        289,152         0
+   ``settle_qpsk_high``   16.0                16.0        1,377,152       0
+   ``settle_qam16_low``   16.1                16.1        289,152         1
+   ``settle_qam16_high``  16.1                16.1        1,377,152       0
+   =====================  ==================  ==========  ==============  ==================
 
 In ``cfo`` the taps stay at their reset values and the loop starts from a
 random phase with its frequency at 0. It is still pulling in during part
