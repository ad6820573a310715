diff --git a/doc/model.rst b/doc/model.rst
index 6e41ce2..a34a658 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -33,8 +33,8 @@ specification that each one follows.
 Function                       Section       Result
 =============================  ============  ===================================================
 ``rnd``, ``sat``, ``conj``     3.1           round half up, symmetric saturation, conjugate
-``rnd_half_even``              12            rounding of the combiner after the first late change
-``combiner``                   3.3           beam chips Y, 8-bit (``half_even`` selects that change)
+``rnd_half_even``              3.1, 12.1     ``rnde``, round half even
+``combiner``                   3.3           beam chips Y, 8-bit, rounded half even
 ``covariance``                 3.4           R16 of one user
 ``normalize``, ``power_step``  3.5           one iteration step, with the all-zero restart
 ``power_iteration``            3.5           new weights of one user, 10-bit
diff --git a/model/bfjd_model.py b/model/bfjd_model.py
index d0a2edb..2515823 100644
--- a/model/bfjd_model.py
+++ b/model/bfjd_model.py
@@ -88,7 +88,7 @@ def rnd(x, s):
 
 
 def rnd_half_even(x, s):
-    """Round half even by s places: the combiner rounding after change 1 (8)."""
+    """rnde(x, s): round half even by s places, each part separately (3.1)."""
     x = np.asarray(x, dtype=np.int64)
     if s == 0:
         return x.copy()
@@ -122,12 +122,12 @@ def bitlen(x):
 # =============================================================================
 
 
-def combiner(chips, weights, shifts, half_even=False):
+def combiner(chips, weights, shifts):
     """Beam chips Y (3.3).
 
     chips: (N, 8 antennas, 2) 10-bit. weights: (8 beams, 8 antennas, 2)
     10-bit, the current weights. shifts: s_b of the 8 beams. Returns Y as
-    (N, 8 beams, 2), 8-bit. half_even selects the rounding of change 1.
+    (N, 8 beams, 2), 8-bit, rounded half even.
     """
     chips = np.asarray(chips, dtype=np.int64)
     weights = np.asarray(weights, dtype=np.int64)
@@ -135,10 +135,7 @@ def combiner(chips, weights, shifts, half_even=False):
     sums = products.sum(axis=2)
     beams = np.empty_like(sums)
     for beam in range(BEAMS):
-        if half_even:
-            rounded = rnd_half_even(sums[:, beam], int(shifts[beam]))
-        else:
-            rounded = rnd(sums[:, beam], int(shifts[beam]))
+        rounded = rnd_half_even(sums[:, beam], int(shifts[beam]))
         beams[:, beam] = sat(rounded, 8)
     return beams
 
diff --git a/model/test_model.py b/model/test_model.py
index 27d2e29..1a3bda7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -254,6 +254,26 @@ def four_users_unequal_shifts():
     return result, symbols
 
 
+# Beam 0 is antenna 0 alone, so a chip x gives x times the weight: ties near
+# zero and at both saturation bounds, and quarters and eighths, where the bits
+# below the half bit decide. Each case is (shift, weight, x, expected).
+TIE_CASES = [(1, 1, 1, 0), (1, 1, -1, 0), (1, 1, 3, 2), (1, 1, -3, -2), (1, 1, 253, 126),
+             (1, 1, -253, -126), (1, 1, 255, 127), (1, 1, -255, -127), (1, 1, 257, 127),
+             (1, 1, -257, -127), (2, 1, 6, 2), (2, 1, 10, 2), (2, 1, -6, -2), (2, 1, -10, -2),
+             (2, 1, 506, 126), (2, 1, -510, -127), (3, 2, 5, 1), (3, 2, 7, 2), (3, 2, -5, -1),
+             (3, 2, -7, -2), (3, 2, 509, 127), (3, 2, -507, -127), (3, 1, 20, 2), (3, 1, 21, 3),
+             (3, 1, -21, -3)]
+
+
+def check_ties(combiner):
+    for shift, weight, x, expected in TIE_CASES:
+        chips = bm.cplx(np.array([[x] + [0] * 7]), np.array([[-x] + [0] * 7]))
+        weights = bm.cplx(np.array([[weight] + [0] * 7] + [[0] * 8] * 7), np.zeros((8, 8)))
+        beams = combiner(chips, weights, [shift] * 8)
+        got = (int(beams[0, 0, 0]), int(beams[0, 0, 1]))
+        assert got == (expected, -expected), f"tie: beam of {x} at shift {shift} is {got}, not {expected}"
+
+
 # =============================================================================
 # Positive checks
 # =============================================================================
@@ -267,6 +287,10 @@ def test_half_even():
     assert [int(bm.rnd_half_even(v, 1)) for v in (1, 3, -1, -3, 5)] == [0, 2, 0, -2, 2]
 
 
+def test_combiner_ties():
+    check_ties(bm.combiner)
+
+
 def test_seed():
     check_seed(bm.SEED)
 
@@ -357,6 +381,11 @@ def broken_rsqrt(d):
     return bm.rsqrt(d) if d.bit_length() % 2 else min(32767, bm.rsqrt(d) + 3)
 
 
+def half_up_combiner(chips, weights, shifts):
+    sums = bm.cmul(bm.conj(weights)[None, :, :, :], np.asarray(chips)[:, None, :, :]).sum(axis=2)
+    return np.stack([bm.sat(bm.rnd(sums[:, b], shifts[b]), 8) for b in range(bm.BEAMS)], axis=1)
+
+
 def broken_physical(logical, scale):
     return (logical * scale) % bm.DF_MODULUS
 
@@ -388,6 +417,7 @@ def perturbed_factor(factor):
 
 NEGATIVE = {
     "operators": (lambda run: check_operators(broken_rnd, bm.sat), "rnd"),
+    "ties": (lambda run: check_ties(half_up_combiner), "tie"),
     "seed": (lambda run: check_seed(
         [0] * 16 + [math.floor(2 ** 14 / math.sqrt(i / 64)) for i in range(16, 64)]), "SEED"),
     "rsqrt": (lambda run: check_rsqrt(broken_rsqrt), "rsqrt"),
diff --git a/rtl/beam_round.sv b/rtl/beam_round.sv
index b0183ca..17a8572 100644
--- a/rtl/beam_round.sv
+++ b/rtl/beam_round.sv
@@ -1,5 +1,5 @@
 // -----------------------------------------------------------------------------
-// beam_round.sv           Beam rounder, round half up, saturate to 8 bits
+// beam_round.sv           Beam rounder, round half even, saturate to 8 bits
 // -----------------------------------------------------------------------------
 
 module beam_round (
@@ -9,11 +9,15 @@ module beam_round (
 );
 
   // One shifter gives the quotient and, below it, the half bit (zero for a
-  // shift of 0). The result is quotient + half, saturated to [-127, 127].
+  // shift of 0). The bits below the half bit only decide a tie, which goes to
+  // the even quotient. The result is then saturated to [-127, 127].
 
   logic signed [24:0] shifted;
   logic signed [23:0] quotient;
   logic               half;
+  logic [13:0]        below_half;
+  logic               sticky;
+  logic               increment;
   logic               high;
   logic               low;
   logic signed [7:0]  rounded;
@@ -22,12 +26,22 @@ module beam_round (
   assign quotient = shifted[24:1];
   assign half     = shifted[0];
 
-  // saturation limits
+  // bits below the half bit
+  always_comb begin
+    for (int i = 0; i < 14; i++) begin
+      below_half[i] = value[i] && (shift > 4'(i + 1));
+    end
+  end
+
+  assign sticky    = |below_half;
+  assign increment = half && (sticky || quotient[0]);
+
+  // saturation limits; a quotient of 127 is odd, so half alone decides there
   assign high = (quotient > 24'sd127) || ((quotient == 24'sd127) && half);
-  assign low  = (quotient < -24'sd128) || ((quotient == -24'sd128) && !half);
+  assign low  = (quotient < -24'sd128) || ((quotient == -24'sd128) && !increment);
 
-  // round half up
-  assign rounded = quotient[7:0] + 8'(half);
+  // round half even
+  assign rounded = quotient[7:0] + 8'(increment);
 
   always_comb begin
     if (high) begin
diff --git a/tb/README.rst b/tb/README.rst
index 99c3c77..7cecc7f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -192,9 +192,20 @@ says (section 3.3), and prints the mean error of the unsaturated beam chips in
 units of their last bit, over all values (``round_bias_lsb``) and over the
 exact ties alone (``round_tie_bias_lsb``). These are the bench's own figures.
 The design's beam chips reach the ports only through the soft symbols, which
-are checked against the model. On the base RTL with round half up the run
-gives 44,870 unsaturated values, 68 of them ties, and biases of 0.001188 and
-0.500000 (``+test=workload`` in the sign-off bench check).
+are checked against the model, and the combiner's unit bench checks them
+word by word, directed ties included. The table gives the figures of
+``+test=workload`` in the sign-off bench check of each revision.
+
+=========================  =====  ==================  ======================
+Revision                   Ties   ``round_bias_lsb``  ``round_tie_bias_lsb``
+=========================  =====  ==================  ======================
+base, round half up        68     0.001188            0.500000
+with the first change      68     0.000475            0.029412
+=========================  =====  ==================  ======================
+
+The values are 44,870 unsaturated beam chips of slots 0 to 3. Round half even
+leaves only the imbalance of odd and even quotients among the 68 ties, and the
+rest of the mean error is that of the values off the ties.
 
 In ``workload`` every field's 132 symbols leave within 1,272 cycles: DF1 from
 T + 40,272 and DF2 of the previous slot from T + 11,224. The eleven runs reach
diff --git a/tb/bfjd_tb.sv b/tb/bfjd_tb.sv
index 9d7d221..b4dee1a 100644
--- a/tb/bfjd_tb.sv
+++ b/tb/bfjd_tb.sv
@@ -591,9 +591,17 @@ module bfjd_tb;
 
   // The combiner's rounding of section 3.3, before saturation
   function automatic longint round_beam(input longint value, input int shift);
+    longint quotient;
+    longint remainder;
+    longint half;
     if (shift == 0)
       return value;
-    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
+    quotient  = value >>> shift;
+    remainder = value - (quotient <<< shift);
+    half      = longint'(1) <<< (shift - 1);
+    if (remainder > half || (remainder == half && quotient[0]))
+      quotient++;
+    return quotient;
   endfunction
 
   // Weight of beam b on antenna a in slot s: the packet of the last slot
diff --git a/tb/unit/combiner/Makefile b/tb/unit/combiner/Makefile
index a70eae1..acac1dd 100644
--- a/tb/unit/combiner/Makefile
+++ b/tb/unit/combiner/Makefile
@@ -15,7 +15,7 @@ RTL     := $(addprefix $(ROOT)/rtl/,bfjd_pkg.sv beam_round.sv combiner_csa.sv \
 BENCH   := wgt_memory.sv tb_combiner.sv
 SEED    ?= 1
 
-.PHONY: run fail lint clean
+.PHONY: run fail ties-bad lint clean
 
 run: $(BUILD)/obj/Vtb_combiner
 	python3 generate.py --out $(BUILD)/good --seed $(SEED)
@@ -26,6 +26,16 @@ fail: $(BUILD)/obj/Vtb_combiner
 	python3 generate.py --out $(BUILD)/bad --seed $(SEED) --corrupt
 	! $(BUILD)/obj/Vtb_combiner +data=$(BUILD)/bad
 
+# the rounder with ties rounded up, as in the base revision, must fail
+ties-bad: generate.py tb_combiner.sv
+	mkdir -p $(BUILD)/half_up
+	sed 's/(sticky || quotient\[0\])/1'"'"'b1/' $(ROOT)/rtl/beam_round.sv > $(BUILD)/half_up/beam_round.sv
+	grep -q "half && 1'b1" $(BUILD)/half_up/beam_round.sv
+	$(BENCH_SIM) --timescale 1ns/1ps -j 2 -Mdir $(BUILD)/half_up/obj --top-module tb_combiner \
+	    waivers.vlt $(subst $(ROOT)/rtl/beam_round.sv,$(BUILD)/half_up/beam_round.sv,$(RTL)) $(BENCH) > $(BUILD)/half_up/build.log
+	python3 generate.py --out $(BUILD)/good --seed $(SEED)
+	! $(BUILD)/half_up/obj/Vtb_combiner +data=$(BUILD)/good
+
 lint:
 	verilator --lint-only -Wall waivers.vlt $(filter-out %/ant_rx.sv,$(RTL)) --top-module combiner
 	verilator --lint-only -Wall waivers.vlt $(ROOT)/rtl/bfjd_pkg.sv $(ROOT)/rtl/ant_rx.sv --top-module ant_rx
diff --git a/tb/unit/combiner/generate.py b/tb/unit/combiner/generate.py
index ae3cd40..9daea1f 100644
--- a/tb/unit/combiner/generate.py
+++ b/tb/unit/combiner/generate.py
@@ -79,6 +79,31 @@ def tie_run(rng, index):
     return shifts, weights, chips
 
 
+# Tie numerators near zero and next to both saturation bounds. With a weight
+# of 2^(s-1) each odd chip value lands exactly on a half.
+TIES = [1, -1, 3, -3, 5, -5, 251, -251, 253, -253, 255, -255, 257, -257, 127, -127]
+
+# With a weight of 2^(s-2) the beam is x / 4: halves, and quarters that test
+# the bits below the half bit.
+QUARTERS = [2, -2, 6, -6, 1, -1, 3, -3, 5, -5, 7, -7, 506, -506, 507, -507,
+            509, -509, 510, -510, 511, -511]
+
+
+def directed_tie_run(index):
+    """Beam b sees antenna b alone; exact ties and quarters, positive and negative."""
+    values = TIES if index == 0 else QUARTERS
+    shifts = [b + 1 + index for b in range(BEAMS)]
+    weights = []
+    for b in range(BEAMS):
+        w = 1 << (shifts[b] - 1 - index)
+        weights.append([(w, 0) if a == b else (0, 0) for a in range(ANTENNAS)])
+    chips = []
+    for c in range(CHIPS):
+        chips.append([(values[(c + a) % len(values)], values[(c + a + 7) % len(values)])
+                      for a in range(ANTENNAS)])
+    return shifts, weights, chips
+
+
 def full_scale_run(rng, index):
     shifts = [(index + b) % 16 for b in range(BEAMS)]
     if index % 8 == 0:
@@ -106,6 +131,7 @@ def main():
 
     runs = [shift_run(rng, i) for i in range(16)]
     runs += [tie_run(rng, i) for i in range(2)]
+    runs += [directed_tie_run(i) for i in range(2)]
     runs += [full_scale_run(rng, i) for i in range(16)]
 
     config_lines = []
diff --git a/tests/cases/cfg_reset/symbols.hex b/tests/cases/cfg_reset/symbols.hex
index 771d739..2133184 100644
--- a/tests/cases/cfg_reset/symbols.hex
+++ b/tests/cases/cfg_reset/symbols.hex
@@ -265,7 +265,7 @@
 00fa0ffc0003e
 02215fdfefdf8
 02235fded01f7
-022550225021a
+022550222021b
 02275fde5fe08
 022950289fda7
 022b502140239
@@ -278,252 +278,252 @@
 0221301fd0204
 02233fe0dfdf0
 02253fdf50225
-02273fdfd0212
-022930268fdca
+02273fdfd0215
+022930268fdcc
 022b3fdf0fdda
 02212fdf30205
-02232020601f7
+02232020601f9
 02252fdf0fde4
-02272fe08fe11
+02272fe08fe0f
 022920275fdd4
-022b2fdd7020e
-02211fdfb0209
-02231fe0dfdfd
+022b2fdd7020f
+02211fdfc0209
+02231fe0dfdff
 02251fdeb021d
-022710207fe16
-02291fdc4fd94
+022710207fe17
+02291fdc4fd95
 022b1fdda0207
-0221002090209
-0223001e9fe0a
-022500217020c
+0221002070207
+0223001ecfe0c
+022500217020b
 02270fe1101f3
 02290fdcdfd93
-022b0fdf4fde2
-0220ffe08fdff
-0222f01fcfe02
+022b0fdf4fde3
+0220ffe08fe00
+0222f01fefe02
 0224f021d0211
-0226ffe1801fb
+0226ffe1801fc
 0228ffd9c0239
 022affddc0214
-0220e0200fe03
+0220e01fffe03
 0222e01fc0203
 0224e0213fde5
-0226e01fffde9
-0228efdc4fda0
+0226e01fffde8
+0228efdc5fd9e
 022aefddc0205
-0220d020a01ff
-0222d0206020b
+0220d020701ff
+0222d02060208
 0224d0213fde2
 0226d0208fe09
 0228dfd9e0242
-022ad021efdf8
-0220c0209fe00
-0222c0206fe0d
+022ad021efdf9
+0220c0209fe01
+0222c0206fe0c
 0224c022a0207
 0226c020efe17
 0228cfdc2fda3
-022ac0228fdf4
+022ac0227fdf4
 0220b02010205
 0222bfe00fe04
-0224bfdf4022d
+0224bfdf3022d
 0226bfe0dfe06
 0228bfdcefda2
 022ab022cfde8
 0220afe0d0203
 0222a01f1020e
-0224a021e0218
-0226a0217fde8
-0228afda5022f
+0224a021e0217
+0226a0216fde8
+0228afda5022e
 022aafdd70216
 02209fe0d01ff
-02229fe04fe17
+02229fe04fe14
 02249fdf10231
 02269fdfc01fe
 02289fd920234
-022a902120225
+022a902130226
 02208fe06fe09
 02228021301fc
 02248fdd7fdf4
-0226801ed0204
-0228802290260
+0226801ed0205
+0228802290261
 022a8fdd9020e
 02207fdf5fdfd
 0222701f701f4
-022470213fddc
+022470214fddc
 0226701ed01f6
-022870279fdcc
+022870279fdc9
 022a70223fde9
-02206fdf3fdf9
+02206fdf3fdfb
 02226fe0a01ec
 0224602190210
 02266fe02fdf8
-0228602430268
-022a6fddc0217
+0228602410268
+022a6fddb0217
 0220501ff01f8
-02225020dfe04
+02225020efe04
 0224502250207
-02265fe13fe0e
-02285fda4024c
+02265fe14fe0e
+02285fda4024b
 022a5fde9fdda
 0220401fe0207
 02224020601f4
 02244fded022e
-02264020501f2
-02284fdd4fd93
+02264020501f1
+02284fdd3fd92
 022a4fdd10202
 0220301ff0203
-02223fe140206
+02223fe160206
 02243020bfde4
-02263fe14fe0d
-02283fd920242
+02263fe14fe0e
+02283fd930243
 022a3fde9fded
 0220201fefdfd
 0222201f1fdfa
 02242fdfd0224
 02262fe0afe05
-02282fdcdfda5
-022a2fdd40208
+02282fdcdfda3
+022a2fdd60206
 02201fdfffe0c
 02221fdea01f9
 02241fde2fdf6
 02261fe17fe01
 02281fdccfd99
-022a1022afdf9
-0220002070201
+022a10229fdf9
+0220002080201
 0222002000210
 022400208fde9
-02260fe08fdfc
+02260fe0afdfc
 02280fd850236
 026a0fddb020e
-02315fe040203
-02335fe0bfdf8
+02315fe060203
+02335fe07fdf8
 02355fdcdfdef
 023750212fe2b
-023950291fdb1
+02395028efdb0
 023b50214023d
-0231401f801fd
-02334fdf201fb
-0235402200204
+0231401f901fd
+02334fdf001fb
+0235402200203
 02374fdf2fe1b
 02394fdb3fd8b
-023b40207021f
-02313fe080207
-0233301f1fdfc
-02353fdfc0222
+023b40207021e
+02313fe080209
+0233301eefdfd
+02353fdfc0224
 02373020901f7
 023930275fdc9
 023b3fdfafdd9
 02312020a0200
-02332fe1afe0f
+02332fe1afe0c
 02352fddffdf3
 02372fe0ffdf7
 02392fdb10231
 023b2fdd0020b
-02311fdfffdf3
-023310209fe17
+02311fdfdfdf4
+023310209fe14
 023510217fddc
-02371fe00fdff
-02391fd85023b
+02371fe01fe00
+02391fd85023d
 023b1020e0221
-0231002040206
-0233001f30209
-02350fdfe021d
+0231002040207
+0233001f60206
+02350fdfe021e
 02370020afe05
-02390026efdca
+02390026dfdc9
 023b0fdfefde5
-0230f020601fe
+0230f02070200
 0232f01f7fdfc
-0234ffdec0224
+0234ffdef0224
 0236f01f80201
 0238ffdc3fd9d
-023affdeffdda
-0230efe0001fb
-0232e02010204
+023affdf0fdd9
+0230efe0101fb
+0232e01fe0204
 0234efddcfde9
-0236efdf1fdf9
+0236efdf1fdf7
 0238e023e0261
-023aefdd2021f
-0230dfdf3fe06
-0232d01f601f3
-0234dfdf00217
+023aefdd20221
+0230dfdf1fe06
+0232d01f901f3
+0234dfded0217
 0236d01ea020f
-0238d0267fdc9
-023ad0222fdfb
-0230cfdfd01f9
-0232c01fb01f3
-0234c021dfde8
+0238d0264fdc9
+023ad0221fdfd
+0230cfdfd01f8
+0232c01fc01f6
+0234c0220fde8
 0236cfded01fb
-0238c0272fdc1
+0238c0271fdc1
 023acfdf8fde3
 0230b01f9fe00
 0232b0216fe04
-0234bfdd7fdec
-0236b01fafded
+0234bfdd8fdec
+0236b01fcfded
 0238b024d0261
-023ab0226022e
+023ab0225022e
 0230afe000200
 0232a020bfe12
-0234a02200213
+0234a021e0213
 0236a0218fdfd
 0238afda00244
 023aafdf0fddd
-02309fe03fe02
+02309fe05fe02
 023290206fe0c
 02349fdfd0224
-02369fe0b01f7
-02389fdc4fd9f
-023a90223fdef
-02308020401fd
+02369fe0d01f8
+02389fdc4fda0
+023a90224fdef
+02308020401ff
 02328fdf20206
 02348021d021e
 02368fe0e020a
-02388fd940237
+02388fd940233
 023a8fdf2fddf
 02307fe0c020b
 02327fdf0fe05
-02347021b021b
+02347021b0218
 02367fdf3020e
-02387025cfdbe
+02387025cfdbf
 023a702090224
 02306fdfd0207
 0232601f901f7
-023460214fdde
+023460213fdde
 0236601f5fdfb
-023860260fdb5
-023a6fdfffddf
+02386025dfdb4
+023a6fdfefddf
 0230502070201
 02325fe09fdef
-02345fdf9021c
-02365020901ea
+02345fdfc021c
+02365020901ec
 0238502440263
 023a5fdecfddc
 023040203fdff
-02324fe17fe07
+02324fe14fe07
 02344fdeb021d
 02364fe04fdf8
-02384fda80254
+02384fda80253
 023a4fdd30209
 0230301fb0203
-02323021afdff
+02323021bfdff
 02343fde3fdf6
 02363fe05fde8
 02383fdaf0231
-023a30214022e
-0230201fa0203
+023a30216022d
+0230201f90203
 0232202000201
-023420222020d
-02362fdf701ef
-02382fd90023f
-023a2020c0216
-0230101f2fdf3
+023420224020d
+02362fdf801ef
+02382fd90023d
+023a2020b0216
+0230101f3fdf3
 02321021001f1
 023410221fde3
 02361fde601e5
-0238102320263
-023a10214022a
+02381022f0263
+023a102130229
 023000200fdff
-02320fe17fdf8
+02320fe17fdf7
 02340fddcfde5
 0236001f8fdf9
-023800245025d
-027a0fdf2fde7
+023800245025c
+027a0fdf0fde7
diff --git a/tests/cases/fields/symbols.hex b/tests/cases/fields/symbols.hex
index 607008d..f80093f 100644
--- a/tests/cases/fields/symbols.hex
+++ b/tests/cases/fields/symbols.hex
@@ -246,13 +246,13 @@
 01091fbf2fc02
 0101003d60418
 0103003d703de
-0105003e003f3
+0105003e003f0
 01070fc0a03e7
 01090fbff03fa
 0100f03ecfc3c
 0102ffbfefbf7
 0104f03f8fc1f
-0106ffbff03f2
+0106ffbfe03f2
 0108f03ec03f6
 0100efc1b03e3
 0102e03d903dc
@@ -274,9 +274,9 @@
 0104bfbebfbf9
 0106bfc03fc01
 0108bfc0203ff
-0100a03e8fc25
-0102a03e7fc05
-0104a040e0410
+0100a03e9fc25
+0102a03e7fc06
+0104a040e0411
 0106afbfffc12
 0108a03f6fbf4
 01009042a041f
@@ -300,12 +300,12 @@
 0106603fb0415
 0108603d1fbfd
 0100503da0411
-01025fc29fc11
+01025fc29fc13
 0104503fc03f0
-01065fc15fbfa
+01065fc12fbfa
 0108503fcfbf2
 01004fc0603fa
-01024fc2bfc1d
+01024fc2bfc1e
 0104403f5fbf7
 0106403f90407
 01084fbfb040a
@@ -362,8 +362,8 @@
 0110ffc2103d6
 0112f03d6fc2d
 0114ffc2e03fc
-0116f040ffc12
-0118ffc14040a
+0116f040efc12
+0118ffc18040a
 0110efc0e03fc
 0112efbe3fc0c
 0114efbf2040b
@@ -384,28 +384,28 @@
 0114b03c5fbf7
 0116bfc28fbfe
 0118bfbfbfbf6
-0110a03dd03d2
+0110a03db03d2
 0112afc2efc0a
-0114afc380418
-0116a03f703f3
+0114afc380416
+0116a03f403f4
 0118a03ef0403
 0110903d103ee
 0112903f003f7
 0114903f9fc01
-0116903f903f7
+0116903fa03f7
 01189fc11fc02
-01108fc3103ca
-01128fc32fc30
-0114803fe03e3
-01168fc0103ec
-011880401040e
+01108fc3203ca
+01128fc33fc31
+0114803fe03e5
+01168fc0103ee
+011880405040e
 01107fc1ffbd8
-011270405fbff
-01147fbf3fc02
-0116703ec0412
+011270406fbff
+01147fbf3fc01
+0116703eb0412
 01187040afbe2
 01106fc41fc1f
-0112604110401
+0112604120401
 01146fc1f040c
 0116603fb03e4
 011860408fbe9
@@ -420,10 +420,10 @@
 01164fc06fbe6
 01184fc1f03ee
 01103fca10387
-01123039d03b5
-01143fc35fc99
-01163fc01fc14
-01183fc11fc0f
+01123039d03b3
+01143fc35fc98
+01163fc01fc15
+01183fc11fc0d
 0110203e5fc2b
 0112203bf03e6
 0114203f003ee
@@ -439,8 +439,8 @@
 0114003eefbfb
 01160fc06fc0e
 015800412fbe9
-0181500290027
-01835ffdbffdf
+0181500290025
+01835ffdfffdf
 01855ffdcffdd
 01875ffe20030
 01895ffddffdd
@@ -486,7 +486,7 @@
 0188d001cffe8
 0180c001e0027
 0182c0023ffe0
-0184cffe5001d
+0184cffe5001e
 0186cffdcffdc
 0188c001f0020
 0180b001f001a
diff --git a/tests/cases/fullscale/symbols.hex b/tests/cases/fullscale/symbols.hex
index ecf6c84..0cc30d6 100644
--- a/tests/cases/fullscale/symbols.hex
+++ b/tests/cases/fullscale/symbols.hex
@@ -376,13 +376,13 @@
 01043da10ad41
 0106380018001
 010837fff8001
-010a375ff8001
+010a374ff8001
 010027fff8001
 0102280018001
 010427fff8001
 010627fff8001
 0108280018001
-010a27ffffde0
+010a27ffffdd0
 010017fff8001
 0102180018001
 010417fff8001
@@ -416,7 +416,7 @@
 0111280018001
 011327fff8001
 011527fff8001
-011728001a9d1
+011728001aad1
 0119280018001
 011b27fff8001
 011117fff8001
diff --git a/tests/cases/late/symbols.hex b/tests/cases/late/symbols.hex
index 552f5d3..5a7eeb5 100644
--- a/tests/cases/late/symbols.hex
+++ b/tests/cases/late/symbols.hex
@@ -281,14 +281,14 @@
 01273f522f370
 01293fa08f602
 012b3071bf9cb
-01212030efc1e
+01212030dfc1f
 01232fc38040f
 01252f3d4fa57
 012720c39f5c4
 0129205dd0a50
 012b201c7fa97
 0121103f804c6
-0123103e1034c
+0123103e2034c
 0125107aa071c
 012710a93f78d
 0129106810a09
@@ -300,24 +300,24 @@
 01290f5d6f792
 012b0064a015c
 0120f03cefb08
-0122f04720439
+0122f04720438
 0124ff9ea0753
 0126ff4c6097d
 0128ff71af0f6
 012af05a403b3
 0120e03f6fc86
 0122efb53fb1d
-0124efc280875
+0124efc430875
 0126e0ca1f5d5
 0128ef58ff7fa
 012aefe240599
-0120dfc59fc83
+0120dfc59fc84
 0122dfbb7fbc9
 0124d08a0f452
 0126df933f12e
 0128df750f7ef
 012ad0917f8b5
-0120c03f8fbdc
+0120c03f9fbdc
 0122c045104e0
 0124cf8a8fa73
 0126cf2b108ca
@@ -347,31 +347,31 @@
 01268f28907ae
 01288f7df0954
 012a8fee5f78a
-012070455040d
-01227fc2b0463
+012070455040f
+01227fc2b0461
 01247f7acfae0
 01267f440f45d
 012870dcdf7b8
 012a7fa97fc73
-01206037703b2
-01226fbe7fb11
+01206037903b0
+01226fbe7fb12
 01246f30afd65
-01266f37c0752
+01266f39f0752
 01286f5ab0a6b
 012a60469fa7c
 01205fc12fc2e
-01225fbb1044c
-012450a040530
-0126508f80ecc
+01225fbb3044c
+012450a040515
+0126508f20ecc
 012850b0af0eb
 012a5fdb40811
-01204fc33fbcb
+01204fc34fbcb
 01224fb7cfc29
-01244f941fbe1
+01244f946fbe1
 012640a0e0d32
 012840d23f7a2
 012a406c5fa36
-01203fbda039f
+01203fbda039e
 012230533fb93
 0124307e1f840
 012630c2d0c5c
@@ -437,21 +437,21 @@
 0136f0a53f835
 0138f0b880879
 013affbe2f900
-0130efc97fcdd
-0132e0468fb55
-0134ef654f79c
+0130efc97fcdc
+0132e0468fb56
+0134ef675f79c
 0136e0c22f621
 0138ef65af45c
 013aefea401bc
 0130dfc700352
-0132d04400425
-0134df77bf62d
+0132d04410425
+0134df77bf618
 0136df26606b0
 0138df9e70782
 013ad098cff3a
 0130c035d0373
 0132cfc1603ab
-0134cf1cdf7cd
+0134cf1b2f7cd
 0136c07dd09e5
 0138cf3e90a19
 013ac05d40302
@@ -510,17 +510,17 @@
 013830a81f3c9
 013a30388021c
 0130203b5045b
-0132203f703b5
+0132203f703b4
 01342fac50e9b
 013620a3cf6f7
 013820a3a0b05
-013a2f9fcfd94
-013010455fb6f
-013210432fbc3
-013410525f3eb
-01361f62708b3
+013a2f9dcfd94
+013010453fb6f
+013210432fbc2
+013410520f3eb
+01361f62708ad
 01381f51cf543
-013a107b50267
+013a107bb0267
 01300fb9803ed
 01320fbe1fc01
 01340fccc0ab6
@@ -573,82 +573,82 @@
 0182e041503f1
 0184e04b10409
 0186efbb50428
-0188efc0cfc14
+0188efc0dfc14
 018ae03e403d6
 0180dfc1a03d1
 0182dfbe9fc13
-0184d0421fb6b
+0184d0420fb6b
 0186dfbeafbde
 0188dfc1bfc0b
-018adfc3cfbde
-0180c03d803cf
+018adfc3cfbe1
+0180c03d803ce
 0182c042efc07
 0184c048d03e2
 0186c03f40443
 0188cfc3cfc1b
 018ac0407041b
 0180bfbfefbf6
-0182bfbfffc01
+0182bfbfefc02
 0184b03e5fb8c
-0186bfc00fb8a
+0186bfc00fb89
 0188b03e1fbf4
 018ab041003f0
 0180afbfd041a
-0182afbf1fbe6
+0182afbf2fbe6
 0184afb59fbf8
-0186a040f0428
-0188a03f1fc3a
+0186a040f0429
+0188a03f3fc3b
 018aa03e203f2
 01809fc0dfc26
 01829042203fe
-0184903e2fb69
-018690468fc02
+0184903e2fb68
+018690468fc01
 0188903ec03f3
-018a9041b03fb
+018a9041d03fb
 0180803d903f9
 01828fc04fbfe
-01848041dfb30
-01868fbc90429
+01848041efb30
+01868fbca0429
 01888fbd303ed
 018a8fc0c03e7
 018070404fbf6
 018270419fbcc
 0184704a103e3
-0186703f80455
+0186703f70455
 0188703fb03dd
 018a704090419
 0180603d4fc0e
 01826fbf4fbe5
 01846fc310485
-01866fbfa03f8
-0188603e1040c
+01866fbf803f8
+0188603e1040b
 018a6fbfcfbec
 01805fc0bfc11
-01825fbd40402
+01825fbd60402
 0184504b00444
-018650446fbf8
-01885fc4003dd
+018650447fbf8
+01885fc4003dc
 018a5041903eb
 0180403fd03f1
-01824fbe40426
+01824fbe30426
 01844fb6ffbde
-018640426044d
-0188403d50416
-018a403f9fbe7
+018640426044c
+0188403d30416
+018a403f7fbe7
 01803fc0a03de
 01823fbe7fbeb
 0184304ba041f
-01863fbc30428
+01863fbc3042a
 01883fbfefbee
-018a3041dfc1c
+018a3041dfc1a
 01802fc53fc0d
 01822fbd7fc0b
 0184204aa0423
-01862fba40405
-01882fc0cfbf7
-018a2fbf7fbfc
+01862fba20405
+01882fc0cfbf5
+018a2fbfafbfc
 01801fc05fc11
-0182103f8fbce
+0182103f9fbcf
 01841fb48fbca
 01861fbf6fbbf
 01881fc12fbf0
@@ -659,16 +659,16 @@
 0186003f10442
 01880fc1603fb
 01ca00408041a
-01915fc14fbe4
+01915fc16fbe4
 01935fbd2044e
 0195504ef043f
-01975fbcdfb93
+01975fbcffb93
 019950416fc0b
 019b5fc2afbfe
-0191403b1039e
+0191403b1039d
 01934fc0dfc2d
-0195404980429
-01974fbe2fb8f
+019540498042a
+01974fbe1fb8f
 019940406fbd8
 019b40410fc1a
 01913fc2cfc07
@@ -677,26 +677,26 @@
 01973fbc50415
 01993fc06fc0e
 019b303f2fbec
-01912fc13fbf4
+01912fc14fbf4
 01932fbeefbed
 0195204b6040f
-01972043afc10
-01992fc34fbd8
+01972043afc11
+01992fc32fbd8
 019b2fc11fbfc
 0191103fcfc0d
-01931fbfefbd3
-0195104ad043a
-01971042bfbfc
-0199103d5fc23
-019b1fbfafc0a
+01931fbfffbd3
+0195104ae043a
+01971042cfbfc
+0199103d3fc25
+019b1fbfafc07
 019100418fbfe
-01930fbe9fbee
+01930fbe9fbed
 01950fb63fbd6
-01970041f0434
-01990fbf2fc4f
+01970041f0436
+01990fbf1fc50
 019b003c60406
 0190ffbfc0408
-0192f0428fbbd
+0192f0427fbbd
 0194ffb39fbf6
 0196ffbc80409
 0198f03f803ee
@@ -710,20 +710,20 @@
 0190d03de03df
 0192dfbf0fbe0
 0194d0483042c
-0196dfb9803fd
-0198d04040400
+0196dfb9903fc
+0198d04040402
 019adfbfafbf1
 0190cfc03fbfe
 0192c03fefbda
 0194cfb51fbd2
-0196c0453fbd9
-0198c0403fc15
+0196c0451fbd9
+0198c0404fc17
 019acfbf3fbd3
 0190bfbfd0403
 0192bfbf50434
 0194b0409fb67
 0196b0450fbfa
-0198bfc32fc0b
+0198bfc32fc09
 019abfbfe0410
 0190a03d1fbff
 0192a04150438
@@ -748,15 +748,15 @@
 01947fb3ffc0e
 01967040c043a
 01987fc05fc17
-019a703e70416
+019a703e70419
 01906fbf20400
 01926fbfc0433
 01946fb38fbf6
 01966fc06fbc7
 0198603f1fc2d
-019a6fbea03f0
+019a6fbec03f0
 0190503b503e7
-01925040efc0a
+01925040efc09
 01945fb41fbef
 01965fc07fbf7
 01985fc3503dd
@@ -770,21 +770,21 @@
 01903040903ee
 01923040ffbdc
 01943fbe30478
-01963fbddfbb0
+01963fbddfbb1
 01983041efc18
 019a303e0040d
-01902fc18fc07
+01902fc19fc07
 0192204360414
 0194204c20420
 01962fbd9fba6
 01982fc1a03ef
-019a2fc2303ff
+019a2fc2303fb
 01901fc2803d0
 0192103f8fbe7
 01941fbf004b5
 019610431fbd2
 01981fc14fc09
-019a103d60409
+019a103d70409
 0190003fafc1a
 01920fbe80402
 01940fb75fbe1
diff --git a/tests/cases/stall_hang/symbols.hex b/tests/cases/stall_hang/symbols.hex
index b429628..1d4d3ab 100644
--- a/tests/cases/stall_hang/symbols.hex
+++ b/tests/cases/stall_hang/symbols.hex
@@ -269,9 +269,9 @@
 01275045ffbf7
 01295f9b5f812
 012b508a7f8f3
-01214fbccfba2
+01214fbccfba1
 01234fb7703be
-0125403f503f1
+0125403f503ef
 01274fb6b04af
 01294fa08f7f3
 012b40720f95e
@@ -366,26 +366,26 @@
 01285062a053e
 012a5fbbbf61a
 0120403e4045b
-01224fc23045e
+01224fc23045d
 01244fc16fc7a
 01264fc5afbb6
 01284f91c068f
 012a4f9bdf7d4
-012030416fc31
-0122303ce0409
-0124303f5048c
-0126303d3046c
-01283fcb00641
+012030415fc31
+0122303cd040a
+0124303f2048c
+0126303d5046c
+01283fc940641
 012a30929fc14
-01202fc15040a
+01202fc14040a
 01222fc58fc17
-01242fc33fc63
+01242fc34fc63
 0126203acfc1e
-0128208c70544
-012a20b56fa6f
-01201fc080445
+0128208c1054a
+012a20b3bfa6a
+01201fc080447
 0122104020436
-01241fbfc03f2
+01241fbfc03f3
 01261fc480428
 012810840065d
 012a10c7cfa60
@@ -407,9 +407,9 @@
 01374fbd8fbf5
 01394fc2ff830
 013b407e3f934
-0131303ea0461
+0131303ea0460
 0133303ef0427
-013530396fc0c
+013530394fc0b
 01373fbc0fc3d
 01393fab60937
 013b3054c0bf3
@@ -419,9 +419,9 @@
 01372fb8f03da
 013920749079d
 013b208170a3a
-01311fbdafbff
-01331fc63fc37
-01351fc04fba0
+01311fbdafbfe
+01331fc62fc37
+01351fc05fba0
 01371047cfb4d
 0139103990883
 013b1f9340673
@@ -437,8 +437,8 @@
 0136f03d7fc2e
 0138ffa95f799
 013af07aef939
-0130e03d9fc44
-0132efbc7fc0f
+0130e03d8fc44
+0132efbc7fc12
 0134e0406041e
 0136efbb3fc6e
 0138efa6d0975
@@ -455,15 +455,15 @@
 0136c0426040f
 0138cf7770819
 013acf5bc0837
-0130b0460042c
-0132b044303f8
+0130b0461042d
+0132b044303f9
 0134b047503f8
 0136b0462fbca
 0138b053e064c
 013abf803078f
 0130a041503d2
-0132afbdf03e5
-0134afc5b0387
+0132afbdd03e6
+0134afc5e0387
 0136afc7b03f2
 0138a04b8f69c
 013aafae8f40d
@@ -487,11 +487,11 @@
 013a70cb6f9b2
 01306fbae03e1
 0132603bc03b9
-01346036cfc18
+01346036bfc18
 01366fbe003e2
 01386f998fc45
 013a6054c0a05
-01305fbb2038e
+01305fbb0038e
 01325fbb8fc0f
 01345fc1c03b5
 01365fc73fc3f
@@ -499,20 +499,20 @@
 013a5f7b4f5e0
 0130403c303e2
 01324fc3403eb
-0134403a00427
-0136403bdfbcd
+0134403a20424
+0136403bdfbca
 01384f81afb21
-013a4f39905ab
+013a4f39405ab
 0130304300456
-0132303dd0409
-01343fc4ffcc0
-01363fbfc0401
+0132303dd0407
+01343fc4ffcc1
+01363fbfc0404
 01383fccc0447
 013a3096dfb66
-0130203f7042b
-01322fbe2fc2d
+0130203f8042b
+01322fbe3fc2d
 013420428fc2c
-0136204930461
+0136204930462
 01382f6be04c8
 013a2f96ef8ab
 01301fc09fbaf
@@ -529,46 +529,46 @@
 017a0f59c07c6
 0181503edfbed
 0183503ee0402
-01855fc7003ee
+01855fc7003ec
 01875fbad0488
 018950409fc05
 018b5fc090403
 01814fbf7fc0f
-01834fc01040b
-0185403ddfbbc
-0187404690406
+01834fc010408
+0185403dffbbc
+0187404680406
 01894040f03e4
 018b4040f03fa
-0181303f20406
-01833fc0efbf3
+0181303f10406
+01833fc0efbf4
 01853fc07fb86
-0187304520462
+0187304520463
 0189303ff040f
 018b3040303f9
 01812fbfafbf4
 01832fc04fc20
 01852fc6b03eb
 01872fbe10462
-01892fc0803e7
-018b2fc0303ec
+01892fc0803eb
+018b2fc0003ec
 01811040303f2
 0183103e9040d
 01851fc01fc63
-01871fb8afb93
-0189103f40402
+01871fb8afb92
+0189103f503ff
 018b1fc1a03fd
 01810fbf7fbfa
 01830fc0703d7
 01850fbb40369
 01870047d043f
-01890fc0b040c
-018b0fbf303f5
+01890fc0b0409
+018b0fbf303f6
 0180f03e50403
 0182f03f8fc11
 0184ffc6bfbae
 0186ffb9b0489
-0188ffbf7fc12
-018affc0dfbef
+0188ffbf5fc10
+018affc10fbef
 0180efc0b0406
 0182e03fafbf5
 0184e04010493
@@ -602,33 +602,33 @@
 01809fbf1fbed
 01829fbe903ea
 01849fc0afc52
-01869fbd2fbb8
+01869fbd1fbb8
 0188903f7fc09
 018a9fc10fc03
-01808041ffc14
-01828fc0bfbfa
+01808041cfc14
+01828fc09fbfc
 0184803ff0391
 018680479046a
 01888040c0419
 018a8fbe403f2
 0180703fefc18
 01827fc0dfc0d
-01847fc0efc9b
+01847fc0efc9a
 01867fb96fbd5
-0188703f7fbf8
-018a7fc2403f8
-01806fc21fc25
-018260410fbfd
-01846041ffba7
-01866047d044a
-018860425fc09
-018a6fbec03f5
+0188703f5fbf8
+018a7fc2403f5
+01806fc21fc22
+01826040efbfd
+01846041efba7
+0186604800449
+018860425fc05
+018a6fbf003f3
 0180503e903db
 01825fc10fbf5
-01845fbfc044c
+01845fbfd044c
 01865fb9cfc21
-01885fbf40401
-018a5042303fa
+01885fbf50401
+018a5042303fc
 01804fc00fbe0
 0182403e303de
 01844fc38fc44
@@ -677,24 +677,24 @@
 0197304560428
 01993fc12fbef
 019b303fcfbed
-0191203f40401
-0193203ff03eb
-0195203dafb8d
-01972043103f6
-01992fc0ffc0c
+0191203f20403
+0193203ff03ed
+0195203d8fb8e
+01972043203f6
+01992fc0ffc09
 019b203e9fc22
 0191103df03ee
 01931fc08fc0d
 01951fc07fc8a
 01971fbbcfc34
 0199103db03fe
-019b1fc1dfbed
-01910fc0503fb
+019b1fc1afbed
+01910fc0503fd
 019300407fc06
 0195003d003c2
 01970044e0469
 01990041b03fd
-019b0fbf0fbf9
+019b0fbf0fbf7
 0190f03fe0407
 0192ffc080404
 0194ffbae03ac
@@ -709,30 +709,30 @@
 019ae0403fbe6
 0190d0406fbed
 0192dfc1503df
-0194dfb9cfc04
-0196d0434fb80
+0194dfb9cfc05
+0196d0432fb80
 0198d0401fbf2
-019adfbf7fc06
+019adfbf7fc08
 0190c03f8fbf7
 0192cfc1503f2
-0194c0366043f
+0194c03660440
 0196c043bfb83
-0198cfc13fbde
-019acfbfa0403
+0198cfc18fbde
+019acfbfa0407
 0190b0401fc1c
-0192b03fcfc0e
+0192b03fcfc0d
 0194b03b103a2
 0196b04130474
 0198bfc0503f7
-019abfc0a040d
-0190afbf1fc0e
-0192a04120403
+019abfc08040d
+0190afbf3fc0e
+0192a04120402
 0194afbcafb95
-0196a045d0481
+0196a045d0482
 0198a040bfc01
-019aafbe903f5
+019aafbe903f3
 01909fbd103f4
-01929fbe9fc07
+01929fbe9fc08
 019490409045f
 01969fbbbfb9b
 0198903e5fbea
@@ -774,20 +774,20 @@
 019830412fbe1
 019a3fbf303f8
 01902fbf40412
-0192203e6fc1a
+0192203e8fc1a
 019420457040e
 01962fbc1044f
 0198203eefc1c
 019a2fc08fbd9
 01901041203fe
-01921fc0903f5
+01921fc0903f8
 01941fbd8035c
-0196104580410
-019810421fc18
-019a103f3fc06
+01961045b0410
+019810421fc16
+019a103f6fc06
 0190003e9fbdd
-0192003f3fc1e
+0192003f0fc1e
 01940046a0408
-01960fb85047e
-0198003f40406
+01960fb86047e
+0198003f40407
 01da004150401
diff --git a/tests/cases/wgt_stall/symbols.hex b/tests/cases/wgt_stall/symbols.hex
index 8f89577..cc14649 100644
--- a/tests/cases/wgt_stall/symbols.hex
+++ b/tests/cases/wgt_stall/symbols.hex
@@ -291,22 +291,22 @@
 01031fc0003fb
 01051fc2303fb
 01071fc0d0414
-01091fbfa040f
+01091fbfa040d
 010b103f403e9
 01010fc0003f3
 01030fbfdfc00
 01050fc07fc22
-0107003fefc0d
+0107003fefc0a
 01090fbfe0408
 010b003f4fbfc
 0100ffc0103ed
 0102ffc0afbfc
-0104f04010408
-0106f03f103ee
-0108f03f90410
+0104f03fe0408
+0106f03ee03f1
+0108f03f9040e
 010af0400fbf4
 0100efbfb03f8
-0102e03f9fc06
+0102e03fafc06
 0104e03e70409
 0106efc0d03eb
 0108efbf103f9
@@ -325,27 +325,27 @@
 010acfc00fbf1
 0100b040a03fc
 0102bfc130406
-0104b03f80403
+0104b03f80405
 0106bfc0f03fe
 0108bfc07040d
 010abfc0603f9
 0100a04070400
 0102a03f103f1
 0104afc0afbf7
-0106afc05fc04
+0106afc05fc05
 0108a03fb03e9
 010aa041a040e
 01009041a03f2
 0102903fdfc02
-0104903f2fc0f
+0104903f2fc11
 01069040203f3
-01089fbf8fbf3
-010a9fc0503fe
+01089fbf8fbf2
+010a9fc0603ff
 01008fc0803f0
 01028fc19fc0a
 01048fbfe03f2
 0106803ec0420
-0108803ecfc06
+0108803ecfc07
 010a80401fbea
 0100703fefbfb
 01027fbedfc03
@@ -377,24 +377,24 @@
 01063fbedfbe9
 01083fc010403
 010a3fbef0404
-0100203fe0409
+0100203ff0409
 01022fc05fc13
-01042fc05fbf7
+01042fc05fbf8
 01062fc0bfbfe
-01082fbfc040c
+01082fbfc0409
 010a2040103f8
 0100103effc06
 01021040903fb
 0104103fcfc15
 0106103e9042a
-01081fbef0405
+01081fbef0406
 010a1fc0cfc03
 01000fc0afc08
 01020fbf7fc08
 010400411040e
 01060fc07fbfa
 01080fc23fc03
-014a0fbfc0400
+014a0fbfc03ff
 01115fc040407
 01135040afbd9
 01155fc07fbdf
@@ -427,16 +427,16 @@
 011b1fbf6fc0d
 01110fc02fbf6
 0113003f103f3
-01150fbf4fbf3
-01170fbe9fbfe
+01150fbf4fbf1
+01170fbecfbfb
 01190fc09fbf8
 011b0fc070408
-0110f03fc03ff
+0110f03fb03ff
 0112ffbdffbe5
-0114ffbf703ce
-0116ffbfb03e9
+0114ffbf803d0
+0116ffbf903e9
 0118f03fc03d8
-011af040b0402
+011af040b0401
 0110efbeffc08
 0112e0407fbf0
 0114e03e4fbfd
@@ -450,26 +450,26 @@
 0118d03e5fc17
 011adfbe6fc0d
 0110c03f6fc09
-0112cfbfffbfd
+0112cfbfffbfc
 0114cfc0703eb
-0116c03fbfc04
+0116c03fbfc05
 0118c03ff03ea
 011acfbef0405
 0110b03fbfbfd
-0112b03fefc25
-0114bfbf3041f
-0116bfc08fc04
-0118b03ef03e8
+0112b03fefc24
+0114bfbf4041f
+0116bfc0bfc04
+0118b03ef03e9
 011abfc00fbfc
-0110a03fbfc05
+0110a03fbfc04
 0112afc12fc07
-0114afbf003fc
-0116afbff03ff
-0118afbfdfc04
+0114afbf003ff
+0116afc0203ff
+0118afbfdfc05
 011aa040703fd
 01109fc05fc0c
 01129fc1e03f9
-0114903f9fbee
+0114903f9fbf0
 0116903f2fc15
 0118903fffc00
 011a9040e040f
@@ -482,14 +482,14 @@
 01107fbfe040a
 01127fc0603f9
 011470408fc08
-01167fc0efbf9
+01167fc0ffbf9
 01187fc09fbf9
 011a7040603ee
 01106fbf703f8
 0112603ebfc02
 011460418fbee
 011660407fc0d
-01186040203fa
+01186040203fb
 011a6fbf20411
 0110503fffbfd
 01125fc05fbf4
@@ -500,7 +500,7 @@
 01104fc1f03ed
 01124040903f9
 01144fc1cfc0a
-01164fc11fc01
+01164fc11fc02
 0118403d5fbec
 011a4040f0400
 01103fc0cfbfd
@@ -518,12 +518,12 @@
 01101fc09fc04
 01121fbff0412
 01141fc22fc15
-011610403fc22
+011610403fc20
 01181fc1dfc16
 011a1fbf4fc17
 01100fbfbfc0c
 01120fc1803fa
 01140fc0e03f2
-01160041d03fd
+01160041d0400
 011800418fc0b
 015a0fbfafbec
diff --git a/tests/cases/workload/symbols.hex b/tests/cases/workload/symbols.hex
index 84634ab..aa21cb5 100644
--- a/tests/cases/workload/symbols.hex
+++ b/tests/cases/workload/symbols.hex
@@ -264,18 +264,18 @@
 00b8000410040
 00fa0003f0041
 0101503f3042b
-0103503d7fc1c
+0103503d8fc1c
 01055fc0bfbf5
-0107503f9fbf4
+0107503f9fbf0
 01095fc07fc16
 010b50400fbf1
-01014fbf6fbd3
-01034fbfa03d7
-0105403f3040e
+01014fbf6fbd1
+01034fbfb03d7
+0105403f3040b
 01074fbdb03e5
 01094fc06fc0c
 010b403fbfc11
-01013fbd1043e
+01013fbd1043f
 01033fbfe03f8
 0105303f303ef
 01073fc17fbe9
@@ -373,10 +373,10 @@
 010a4fbf6fbf1
 010030419fc06
 0102303de03dd
-0104303fa03ec
+0104303f903ec
 0106303e903f5
 01083fc13040f
-010a30403fc0f
+010a30405fc12
 01002fbca03e9
 01022fc37fc1a
 01042fc0dfc12
@@ -402,29 +402,29 @@
 01195040afc09
 011b5fc110407
 01114fbf0fbdf
-01134fbfa03fd
+01134fbfb03fd
 01154fc06fbe8
-01174fc0afbe8
+01174fc0afbe4
 01194fc13fc0d
-011b403f2fc19
-01113041d0414
-01133040203f9
-0115303fafc00
+011b403f1fc19
+01113041d0413
+01133040203fa
+0115303f8fbfe
 01173fbfbfbfe
-01193fc1203f0
-011b303f20410
+01193fc1203ee
+011b303f50410
 01112041a041c
 01132fc0e03ea
 0115203f0fc1e
-01172fbf603d8
-0119203f60413
-011b203f803e7
+01172fbf603db
+0119203f40413
+011b203f503e8
 01111fbcafbcf
-01131fc11fc00
-01151fc1afc03
+01131fc10fbff
+01151fc1cfc03
 0117103fffc10
 0119103fe03e3
-011b1fc120406
+011b1fc120405
 011100421fbd8
 0113003effc07
 01150fc15fc03
@@ -437,7 +437,7 @@
 0116f0407fc10
 0118ffbeffbf9
 011af03f8fbfd
-0110e0410fc06
+0110e040ffc06
 0112efbfbfc04
 0114e04110406
 0116efc03fc0d
@@ -447,24 +447,24 @@
 0112d03f3fc0e
 0114dfc03040e
 0116d0410fc08
-0118d03fe03fa
-011adfbf703fc
+0118d03fe03fd
+011adfbfa03fc
 0110cfbe10408
-0112c04020402
+0112c04020401
 0114cfc0603ff
 0116c041703e1
 0118cfc190403
-011acfbfd03ff
-0110b04310410
+011acfbfb03ff
+0110b04320411
 0112b03fa0403
 0114b04170409
 0116b0412fbe8
-0118b03f703ea
+0118b03f603ea
 011abfc130406
 0110a03f5041c
-0112afbef03e9
-0114afbfa03f5
-0116afc18041a
+0112afbed03eb
+0114afbfc03f5
+0116afc1b041a
 0118a0404fc0c
 011aafbfafbed
 01109fbe6fbf1
@@ -487,26 +487,26 @@
 011a70423fbfb
 01106fbda0407
 0112603eb03ec
-0114603f2fbed
+0114603f0fbed
 01166fbe603fd
-01186fc07fbfd
+01186fc06fbfd
 011a60406040a
-01105fbea03ca
+01105fbe803ca
 01125fc19fc0b
 01145fc010404
 01165fc05fc10
-01185fbf4fbe1
+01185fbf1fbe1
 011a5fc11fbf4
 0110403e903ef
 01124fc1f03f2
-0114404130402
-01164040cfc05
+01144041503ff
+01164040cfc03
 01184fbf7fbef
 011a4fc110400
 01103042b0430
-0112303f8040f
-01143fbfdfc04
-01163fc1503fd
+0112303f8040e
+01143fbfdfc06
+01163fc150400
 01183fc0d0411
 011a303f8fc07
 011020426041c
@@ -534,14 +534,14 @@
 018950404fc03
 018b5fc0803fa
 01814fbf5fc0e
-01834fbfe0409
-0185403e0fbba
-0187404670407
+01834fbfe0406
+0185403e1fbba
+0187404660408
 01894040a03e3
 018b4040d03f9
-0181303f20407
+0181303f00407
 01833fc0efbf2
-01853fc07fb87
+01853fc07fb88
 01873044f0460
 0189303f8040b
 018b303fd03fd
@@ -602,25 +602,25 @@
 01809fbf3fbeb
 01829fbe703e9
 01849fc0afc51
-01869fbd2fbb9
+01869fbd2fbba
 0188903f4fc15
 018a9fc18fc0a
-01808041efc14
+01808041dfc14
 01828fc0afbfb
-0184804000391
+0184803ff0391
 018680479046a
-0188804050413
-018a8fbe303ed
+0188804020413
+018a8fbe303ec
 0180703fefc1b
 01827fc0efc0e
 01847fc0dfc9b
 01867fb97fbd5
 0188703f4fbfe
-018a7fc2203f2
-01806fc21fc23
-01826040ffbfc
-01846041ffba8
-01866047c0448
+018a7fc2103f4
+01806fc20fc21
+01826040efbfe
+01846041efba7
+01866047e0448
 01886041ffc0e
 018a6fbf103f2
 0180503e703dd
@@ -655,10 +655,10 @@
 018a103f9fc11
 01800fbe80410
 018200414040e
-018400411fb7f
+018400410fb7f
 01860045d0462
-01880fc070410
-01ca0040703ed
+01880fc070412
+01ca0040603ed
 01915fbdafc25
 01935fc05040c
 01955044003f5
@@ -679,22 +679,22 @@
 019b30406fbf3
 0191203f20402
 0193203ff03ee
-0195203d9fb8d
-01972043103f5
+0195203d9fb8e
+01972043303f5
 01992fc14fc0b
 019b203eafc2d
-0191103dd03ef
-01931fc06fc0e
-01951fc08fc89
-01971fbbdfc35
-0199103dc03ff
-019b1fc16fbf3
-01910fc0403f9
-019300409fc03
-0195003d303c3
+0191103dd03ed
+01931fc08fc0e
+01951fc08fc8a
+01971fbbafc35
+0199103dc03fe
+019b1fc18fbf3
+01910fc0403fc
+019300409fc04
+0195003d203c3
 01970044b0467
 01990041403ff
-019b0fbf5fbf4
+019b0fbf4fbf4
 0190f03f9040a
 0192ffc060407
 0194ffbaa03ab
@@ -719,42 +719,42 @@
 0196c043cfb84
 0198cfc1bfbe4
 019acfc0203f9
-0190b0404fc1d
-0192b03fdfc0f
+0190b0405fc1d
+0192b03fdfc0d
 0194b03b103a1
-0196b04140473
+0196b04130473
 0198bfc0203f6
 019abfc0a0409
 0190afbf0fc10
-0192a04130404
-0194afbcbfb93
+0192a04130402
+0194afbccfb93
 0196a045c0482
 0198a0407fc07
 019aafbec03f1
 01909fbd303f3
 01929fbecfc08
 019490409045f
-01969fbbdfb9c
+01969fbbcfb9d
 0198903e0fbf9
 019a9fc1dfbf8
 01908fc1d0414
 01928fc08fbeb
 01948fba7fbeb
 019680488fba6
-01988040503f5
+01988040303f5
 019a803f0fc10
 019070408fbdd
 01927fbf7fbe8
-019470426047e
+019470427047e
 01967fba4fb7f
-0198703f2041a
-019a7fc08fbf7
+0198703f4041a
+019a7fc0afbf9
 0190604010426
 01926fc170419
 01946fbcf0352
 01966046b042a
-01986041bfc02
-019a6fc0cfc02
+01986041bfc03
+019a6fc0bfc02
 0190503fcfbf6
 0192503e9fbff
 019450421fc87
@@ -786,7 +786,7 @@
 01981041bfc14
 019a103f9fc02
 0190003e8fbdc
-0192003f3fc1c
+0192003f1fc1c
 0194004690407
 01960fb85047c
 0198003f00402
diff --git a/tests/cases/zero_user/symbols.hex b/tests/cases/zero_user/symbols.hex
index 0c11170..fad61ab 100644
--- a/tests/cases/zero_user/symbols.hex
+++ b/tests/cases/zero_user/symbols.hex
@@ -221,39 +221,39 @@
 0106b140bc636
 0100a02f002f0
 0102aa2fca432
-0104aac15a9b6
+0104aac15a9b7
 0106ad160e537
 0100903c0fbd0
 01029bfc2280d
-01049a5595a54
-01069d5a82e20
+01049a5595a56
+01069d5a02e20
 01008028003a0
-01028ce593866
-01048c0685a1c
+01028ce59386d
+01048c0695a1c
 01068ca051bb9
 0100703a0f550
 01027cf6a1ff3
-01047bdc141ab
+01047bdc141aa
 01067d8d9c98d
 01006f7b0feb0
-010268f2d47cc
-01046b42eb86a
+010268f6047cc
+01046b42db86b
 01066d0d9705a
 0100501c00b20
 01025be85c262
-01045aca959bd
+01045aca859bf
 0106573d7b13b
 0100408f0f480
-010240a70160f
-01044bd534a9c
+010240a69160f
+01044bd544a9c
 01064ce36d07f
 010030050fb00
-0102388eb4302
-01043bd8eb7d7
-010636d656be6
+0102388eb42c7
+01043bd8fb7d3
+010636d6c6be6
 010020760f9a0
-010222ccfabaa
-01042ae2d4559
+010222ccfaba2
+01042ae2b4558
 01062e75b273d
 01001fcf0f850
 01021add2d622
@@ -297,31 +297,31 @@
 0116e5e7aef44
 0110d0110ff10
 0112d5c36bc8f
-0114d5089580b
+0114d508a580c
 0116d92140c92
-0110cfd00f680
-0112c3669494b
-0114c5d62aee5
+0110cfcf0f680
+0112c36a44944
+0114c5d61aee3
 0116c11076376
 0110b02600350
-0112b22f2cccb
-0114bb2f14eb7
-0116bf5f3c83c
+0112b232dccc3
+0114bb2f24eb6
+0116bf62fc83c
 0110a0760f8d0
-0112a1547ce94
-0114abb41467e
-0116ad35f1f45
+0112a154fce94
+0114abb43467d
+0116ad35f1f3d
 01109fdf00260
 01129cbf52c1d
-01149be5fbde8
-01169384bf5e4
+01149be5fbde7
+01169384bf5eb
 011080a0003c0
 01128ebef1c5f
 01148bf91b53c
-01168e366d924
+01168e36ed924
 01107ff60fa60
 01127d8200eb4
-011473e7cbb54
+011473e7dbb54
 0116714923341
 01106f97004d0
 0112628e333d0
