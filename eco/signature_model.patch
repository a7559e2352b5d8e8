--- a/model/rmd_model.py
+++ b/model/rmd_model.py
@@ -9,6 +9,7 @@
 KIND_REGISTER = 2
 KIND_TABLE = 3
 KIND_STATUS = 4
+KIND_SIGNATURE = 5
 
 # COLORS, coded as in rmd_pkg
 R, G, B, W = 0, 1, 2, 3
@@ -35,8 +36,8 @@
 )
 
 # REGISTERS
-REGISTER_NAMES = ("cfa_phase", "bayer_phase", "white_shift", "guide_shift", "chroma_shift")
-REGISTER_MASKS = (0x7, 0x3, 0x7, 0x7, 0x7)
+REGISTER_NAMES = ("cfa_phase", "bayer_phase", "white_shift", "guide_shift", "chroma_shift", "signature")
+REGISTER_MASKS = (0x7, 0x3, 0x7, 0x7, 0x7, 0x1)
 
 
 @dataclass(frozen=True)
@@ -46,6 +47,7 @@
     white_shift: int = 0
     guide_shift: int = 0
     chroma_shift: int = 0
+    signature: int = 0
 
 
 # INPUT WORD ENCODERS
@@ -117,6 +119,7 @@
 
 PixelOut = namedtuple("PixelOut", "even odd row_end stripe_end")
 StatusOut = namedtuple("StatusOut", "unexpected cut rows")
+SignatureOut = namedtuple("SignatureOut", "crc")
 
 
 def output_kind(word):
@@ -135,9 +138,17 @@
     return StatusOut(word & 0xFF, (word >> 15) & 1, (word >> 16) & 0xFFF)
 
 
+def decode_signature(word):
+    if output_kind(word) != KIND_SIGNATURE or word & 0x0FFF0000:
+        raise ValueError(f"{word:#010x} is not a signature word")
+    return SignatureOut(word & 0xFFFF)
+
+
 def decode_output(word):
     if output_kind(word) == KIND_PIXEL:
         return decode_pixel(word)
+    if output_kind(word) == KIND_SIGNATURE:
+        return decode_signature(word)
     return decode_status(word)
 
 
@@ -149,10 +160,16 @@
     return (KIND_STATUS << 28) | (rows << 16) | (cut << 15) | min(unexpected, 255)
 
 
+def signature_word(crc):
+    return (KIND_SIGNATURE << 28) | crc
+
+
 def split_stripes(words):
-    """Output words grouped by stripe: [(rows of (even, odd) pairs, StatusOut)]."""
+    """Output words grouped by stripe: [(rows of (even, odd) pairs, StatusOut)]. Signature words are skipped."""
     stripes, rows, row = [], [], []
     for word in words:
+        if output_kind(word) == KIND_SIGNATURE:
+            continue
         if output_kind(word) == KIND_STATUS:
             stripes.append((rows, decode_status(word)))
             rows, row = [], []
@@ -165,6 +182,33 @@
     return stripes
 
 
+# SIGNATURE
+# CRC-16 with polynomial 0x1021, start value 0xFFFF, no reflection and no final XOR, which over bytes
+# is CRC-16/CCITT-FALSE. A stripe's CRC runs over bits 25:0 of its output pixel words, in output order.
+
+CRC_POLYNOMIAL = 0x1021
+CRC_START = 0xFFFF
+SIGNATURE_BITS = 26
+
+
+def crc_step(crc, value, bits=SIGNATURE_BITS):
+    """The CRC after the low bits of value, most significant bit first."""
+    for position in range(bits - 1, -1, -1):
+        feedback = (crc >> 15) ^ ((value >> position) & 1)
+        crc = (crc << 1) & 0xFFFF
+        if feedback:
+            crc ^= CRC_POLYNOMIAL
+    return crc
+
+
+def stripe_signature(words):
+    """CRC of a stripe's output pixel words."""
+    crc = CRC_START
+    for word in words:
+        crc = crc_step(crc, word)
+    return crc
+
+
 # COLOR PATTERNS
 
 def cfa_offsets(cfa_phase):
@@ -502,6 +546,7 @@
         self.row = []
         self.combined = []
         self.rows_sent = 0
+        self.crc = CRC_START
 
     @property
     def open(self):
@@ -622,6 +667,8 @@
             stripe.row = []
         self._advance(stripe, output, closed=True)
         output.append(status_word(self.unexpected, int(cut), len(stripe.raw)))
+        if stripe.settings.signature:
+            output.append(signature_word(stripe.crc))
         self.unexpected = 0
 
     def _advance(self, stripe, output, closed):
@@ -653,5 +700,7 @@
             last_row = closed and y == received - 1
             for x in range(0, stripe.width, 2):
                 row_end = int(x == stripe.width - 2)
-                output.append(output_pixel_word(pixels[x], pixels[x + 1], row_end, row_end & last_row))
+                word = output_pixel_word(pixels[x], pixels[x + 1], row_end, row_end & last_row)
+                stripe.crc = crc_step(stripe.crc, word)
+                output.append(word)
             stripe.rows_sent += 1
