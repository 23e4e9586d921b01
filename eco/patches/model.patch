--- a/model/gnss_model/decim.py
+++ b/model/gnss_model/decim.py
@@ -1,6 +1,6 @@
 # ------------------------------------------------------------------
 # decim.py
-# Front end: decode, fs/4 mixer, FIR and decimation
+# Front end: conjugate, decode, fs/4 mixer, FIR, decimation
 # ------------------------------------------------------------------
 
 import numpy as np
@@ -14,6 +14,10 @@
 # component code (sign, magnitude) to value
 COMPONENT = (1, 3, -1, -3)
 
+# The front end delivers the conjugate spectrum (high-side LO), so the
+# sign bit of Q is inverted on entry, ahead of the mixer.
+CONJUGATE = 0b0010
+
 # n mod 4 to ((I coefficient, Q coefficient) of mixed I, same of mixed Q)
 MIXER = (
     ((1, 0), (0, 1)),
@@ -24,7 +28,8 @@
 
 
 def decode(code):
-    code = int(code)
+    """Mixer input (I, Q) of an fe_data code as it arrives on the port."""
+    code = int(code) ^ CONJUGATE
     return COMPONENT[(code >> 2) & 3], COMPONENT[code & 3]
 
 
@@ -70,7 +75,7 @@
 
 
 def mixed_components(codes):
-    codes = np.asarray(codes, dtype=np.int64)
+    codes = np.asarray(codes, dtype=np.int64) ^ CONJUGATE
     table = np.array(COMPONENT, dtype=np.int64)
     i = table[(codes >> 2) & 3]
     q = table[codes & 3]
--- a/model/gnss_model/signal.py
+++ b/model/gnss_model/signal.py
@@ -1,6 +1,6 @@
 # ------------------------------------------------------------------
 # signal.py
-# Synthetic C/A signal at IF fs/4, quantized to fe_data
+# Synthetic C/A signal quantized to fe_data
 # ------------------------------------------------------------------
 
 import math
@@ -78,19 +78,28 @@
     return (component(samples.real) << 2 | component(samples.imag)).astype(np.uint8)
 
 
-def generate(satellites, count, seed, threshold=1.0, sigma=1.0):
+def front_end(samples, threshold, inverted=True):
+    """fe_data codes of the front end, by default the spectrum-inverted one."""
+    # High-side LO injection conjugates the samples: IF at -fs/4, Doppler negated.
+    if inverted:
+        samples = np.conj(samples)
+    return quantize(samples, threshold)
+
+
+def generate(satellites, count, seed, threshold=1.0, sigma=1.0, inverted=True):
     """fe_data codes of `count` input samples, threshold in noise sigmas."""
     rng = np.random.default_rng(seed)
     codes = np.empty(count, dtype=np.uint8)
     for first in range(0, count, CHUNK):
         size = min(CHUNK, count - first)
         samples = complex_samples(satellites, first, size, rng, sigma)
-        codes[first:first + size] = quantize(samples, threshold * sigma)
+        codes[first:first + size] = front_end(samples, threshold * sigma, inverted)
     return codes
 
 
-def generate_ms(satellites, milliseconds, seed, threshold=1.0):
-    return generate(satellites, milliseconds * SAMPLES_PER_MS * 8, seed, threshold)
+def generate_ms(satellites, milliseconds, seed, threshold=1.0, inverted=True):
+    return generate(satellites, milliseconds * SAMPLES_PER_MS * 8, seed, threshold,
+                    inverted=inverted)
 
 
 # ------------------------------------------------------------------
--- a/model/README.rst
+++ b/model/README.rst
@@ -29,8 +29,9 @@
    * - Module
      - Contents
    * - ``decim``
-     - sign-magnitude decode, fs/4 mixer, 14-tap FIR, decimation phase,
-       rounding with ties away from zero, 4-bit saturation
+     - inversion of the Q sign bit, sign-magnitude decode, fs/4 mixer,
+       14-tap FIR, decimation phase, rounding with ties away from zero,
+       4-bit saturation
    * - ``ring``
      - ring position, word, bit field, SRAM and address of a sample,
        committed count and completion of a millisecond
@@ -334,7 +335,15 @@
 chips, Doppler, C/N0, carrier phase, optional 50 bit/s data) at the IF
 of 4.092 MHz in complex white noise of unit sigma per component. Each
 component is quantized to sign and magnitude with the magnitude
-threshold at ``threshold`` sigmas. The code delay is the time, in
+threshold at ``threshold`` sigmas.
+
+The front end uses high-side LO injection, which inverts the spectrum,
+so the samples are conjugated before they are quantized. The IF then
+appears at -4.092 MHz and every Doppler shift changes sign. The block
+inverts the sign bit of Q on entry (``decim.CONJUGATE``), so it sees
+the signal at +4.092 MHz again. With ``inverted=False`` the codes are
+those of the earlier front end, for which revision 1 of the block was
+made. The code delay is the time, in
 chips, at which chip 0 starts after input sample 0, and the code rate
 follows the Doppler unless ``code_doppler`` is false.
 
--- a/model/tests/test_decim.py
+++ b/model/tests/test_decim.py
@@ -12,6 +12,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
 from gnss_model import decim  # noqa: E402
+from gnss_model import signal as synth  # noqa: E402
 
 H = (1, 2, 3, 5, 6, 7, 8, 8, 7, 6, 5, 3, 2, 1)
 
@@ -27,12 +28,15 @@
     return None
 
 
-def direct(codes):
+def direct(codes, revision=2):
     """S[k] = sum h[i] m[8k + 7 - i], written out from the equations."""
     values = {0b00: 1, 0b01: 3, 0b10: -1, 0b11: -3}
     mixed = []
     for n, code in enumerate(codes):
         i, q = values[code >> 2], values[code & 3]
+        # revision 2 mixes the conjugate of each input
+        if revision == 2:
+            q = -q
         mixed.append([(i, q), (q, -i), (-i, -q), (-q, i)][n % 4])
     out = []
     for k in range(len(codes) // 8):
@@ -49,10 +53,30 @@
 
 class DecodeMix(unittest.TestCase):
     def test_component_code(self):
-        self.assertEqual(decim.decode(0b0001), (1, 3))
-        self.assertEqual(decim.decode(0b1011), (-1, -3))
-        self.assertEqual(decim.decode(0b0110), (3, -1))
-        self.assertEqual(decim.decode(0b1100), (-3, 1))
+        self.assertEqual(decim.decode(0b0001), (1, -3))
+        self.assertEqual(decim.decode(0b1011), (-1, 3))
+        self.assertEqual(decim.decode(0b0110), (3, 1))
+        self.assertEqual(decim.decode(0b1100), (-3, -1))
+
+    def test_mixer_input_all_codes(self):
+        # I as received, Q with its sign bit inverted
+        expected = (
+            (1, -1), (1, -3), (1, 1), (1, 3),
+            (3, -1), (3, -3), (3, 1), (3, 3),
+            (-1, -1), (-1, -3), (-1, 1), (-1, 3),
+            (-3, -1), (-3, -3), (-3, 1), (-3, 3),
+        )
+        for code in range(16):
+            self.assertEqual(decim.decode(code), expected[code], code)
+
+    def test_mixed_components_all_codes(self):
+        codes = np.repeat(np.arange(16), 4)
+        mixed_i, mixed_q = decim.mixed_components(codes)
+        for n, code in enumerate(codes):
+            i, q = decim.decode(code)
+            expected = [(i, q), (q, -i), (-i, -q), (-q, i)][n % 4]
+            self.assertEqual((mixed_i[n], mixed_q[n]), expected, (n % 4, int(code)))
+            self.assertEqual(decim.mix(n, i, q), expected, (n % 4, int(code)))
 
     def test_mixer(self):
         self.assertEqual(decim.mix(0, 1, 3), (1, 3))
@@ -81,8 +105,9 @@
 
 class Decimation(unittest.TestCase):
     def test_first_output_by_hand(self):
-        # All codes +1 +1: mixed I is 1, 1, -1, -1, ..., so S[0] = 8 (a tie) and S[1] = -3.
-        samples = decim.decimate([0] * 16)
+        # Code 0b0010 reaches the mixer as +1 +1: mixed I is 1, 1, -1, -1, ...,
+        # so S[0] = 8 (a tie) and S[1] = -3.
+        samples = decim.decimate([0b0010] * 16)
         self.assertEqual([decim.unpack_sample(s) for s in samples], [(1, 0), (0, 0)])
 
     def test_phase_and_count(self):
@@ -111,11 +136,48 @@
         stream = [s for s in (front_end.push(c) for c in codes) if s is not None]
         self.assertIsNone(first_difference(stream, decim.decimate(codes)))
 
+    def test_revision_one_equations_differ(self):
+        codes = [int(c) for c in np.random.default_rng(10).integers(0, 16, 8 * 100)]
+        self.assertNotEqual(direct(codes, revision=1), direct(codes))
+
     def test_sample_packing(self):
         self.assertEqual(decim.pack_sample(-8, 7), 0x87)
         self.assertEqual(decim.unpack_sample(0x87), (-8, 7))
         self.assertEqual(decim.unpack_sample(0xF1), (-1, 1))
 
 
+class SpectrumInversion(unittest.TestCase):
+    """Revision 2 on the inverted front end against revision 1 on the former one."""
+
+    @classmethod
+    def setUpClass(cls):
+        sky = (synth.Satellite(prn=3, code_delay=20.22, doppler=1250.0, cn0=60.0),
+               synth.Satellite(prn=7, code_delay=155.7, doppler=-2330.0, cn0=55.0,
+                               carrier_phase=0.37))
+        count = 8 * 1200
+        cls.original = synth.generate(sky, count, seed=11, inverted=False)
+        cls.inverted = synth.generate(sky, count, seed=11)
+
+    def test_inversion_flips_q_sign(self):
+        self.assertTrue(np.array_equal(self.inverted, self.original ^ 0b0010))
+
+    def test_decimated_equal(self):
+        expected = direct([int(c) for c in self.original], revision=1)
+        got = [decim.unpack_sample(s) for s in decim.decimate(self.inverted)]
+        self.assertIsNone(first_difference(got, expected))
+
+    def test_streaming_equal(self):
+        expected = [decim.pack_sample(*pair)
+                    for pair in direct([int(c) for c in self.original], revision=1)]
+        front_end = decim.FrontEnd()
+        stream = [s for s in (front_end.push(c) for c in self.inverted) if s is not None]
+        self.assertIsNone(first_difference(stream, expected))
+
+    def test_original_samples_differ(self):
+        expected = direct([int(c) for c in self.original], revision=1)
+        got = [decim.unpack_sample(s) for s in decim.decimate(self.original)]
+        self.assertIsNotNone(first_difference(got, expected))
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/model/tests/test_signal.py
+++ b/model/tests/test_signal.py
@@ -1,6 +1,6 @@
 # ------------------------------------------------------------------
 # test_signal.py
-# Synthetic signal: quantizer, code convention, level, search
+# Synthetic signal: quantizer, front end, code convention, level, search
 # ------------------------------------------------------------------
 
 import math
@@ -21,6 +21,12 @@
         samples = np.array([0.5 + 1.5j, -0.5 - 1.5j, 1.0 - 0.99j, 0.0 + 0.0j])
         self.assertEqual(list(synth.quantize(samples, 1.0)), [0b0001, 0b1011, 0b0110, 0b0000])
 
+    def test_front_end_codes(self):
+        samples = np.array([0.5 + 1.5j, -0.5 - 1.5j, 1.0 - 0.99j, 0.0 + 0.0j])
+        self.assertEqual(list(synth.front_end(samples, 1.0)), [0b0011, 0b1001, 0b0100, 0b0000])
+        self.assertEqual(list(synth.front_end(samples, 1.0, inverted=False)),
+                         [0b0001, 0b1011, 0b0110, 0b0000])
+
     def test_seed(self):
         satellite = synth.Satellite(prn=3, code_delay=10.0, doppler=500.0)
         first = synth.generate([satellite], 5000, seed=1)
@@ -33,6 +39,24 @@
         self.assertAlmostEqual(share, math.erfc(1 / math.sqrt(2)), delta=0.005)
 
 
+class FrontEnd(unittest.TestCase):
+    def test_carrier_of_each_front_end(self):
+        satellite = synth.Satellite(prn=5, code_delay=12.5, doppler=1500.0, cn0=60.0,
+                                    code_doppler=False)
+        count = 2 * 16368
+        index = np.arange(count)
+        chips = synth.code_levels(5)[np.floor(index / 16 - 12.5).astype(np.int64) % 1023]
+        cycles = (synth.INTERMEDIATE + satellite.doppler) * index / synth.SAMPLE_RATE
+        values = np.array(decim.COMPONENT)
+
+        # I + jQ as delivered, the code removed, against the carrier at each sign
+        for inverted, sign in ((True, -1), (False, 1)):
+            codes = synth.generate([satellite], count, seed=12, inverted=inverted)
+            received = (values[codes >> 2 & 3] + 1j * values[codes & 3]) * chips
+            power = {s: abs(np.sum(received * np.exp(-2j * np.pi * s * cycles))) for s in (1, -1)}
+            self.assertGreater(power[sign], 10 * power[-sign], inverted)
+
+
 class Level(unittest.TestCase):
     def test_carrier_to_noise_density(self):
         satellite = synth.Satellite(prn=1, cn0=42.0, doppler=1234.0)
