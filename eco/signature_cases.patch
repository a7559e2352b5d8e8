--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -597,57 +597,86 @@
     return case
 
 
-def protocol_eco1(rng):
-    """The protocol stream, then register words to every address, each counted alone in the next status word."""
-    case = Case("protocol_eco1")
+FIRST_UNUSED_ADDRESS = 6                # address 5 holds the signature bit
+
+
+def stripe_ends(expected):
+    """(status word index, unexpected, cut, signed) of every stripe, signed where a signature word follows."""
+    ends = []
+    for index, word in enumerate(expected):
+        if word >> 28 == 4:
+            signed = index + 1 < len(expected) and expected[index + 1] >> 28 == 5
+            ends.append((index, word & 0xFF, (word >> 15) & 1, int(signed)))
+    return ends
+
+
+def protocol_eco2(rng):
+    """Register words to every address after the protocol stream, signed stripes, resets and random stripes."""
+    case = Case("protocol_eco2")
+    model = rmd_model.Model()
     stream = protocol_stream(rng)
-    values = [7, 2, 3, 6, 0]                  # the settings that the protocol stream leaves
+    values = [7, 2, 3, 6, 0, 0]               # the settings that the protocol stream leaves
     planned = []
 
+    def sign(bit):
+        values[5] = bit
+        stream.add(register_word(5, (rng.getrandbits(15) << 1) | bit))
+
     def write(address):
-        if address < len(values):
+        if address == 5:
+            sign(1 - values[5])
+        elif address < len(values):
             choices = [value for value in range(rmd_model.REGISTER_MASKS[address] + 1) if value != values[address]]
             values[address] = rng.choice(choices)
             stream.add(register_word(address, values[address]))
         else:
             stream.add(register_word(address, rng.getrandbits(16)))
 
+    def unused(address):
+        return int(address >= FIRST_UNUSED_ADDRESS)
+
     def stripe(count, height=2, pixel_words=None, width=16):
         stream.stripe(make_image(rng, width, height, values[0]), pixel_words)
-        planned.append((count, int(pixel_words is not None)))
+        planned.append((count, int(pixel_words is not None), values[5]))
 
     def unknown(words):
         stream.add(*[(rng.randint(4, 15) << 28) | rng.getrandbits(28) for _ in range(words)])
 
+    def restart():
+        model.reset()
+        values[:] = [0] * len(values)
+        return Stream()
+
+    # ADDRESSES
     # every address, the first with the block idle, the others behind a stripe whose rows still drain
     due = len(rmd_model.Model().run(stream.words))
     case.pauses.append((len(stream.words) - 1, 6000, due))
     for address in (6, 0, 5, 1, 7, 2, 8, 3, 9, 4, 10, 11, 12, 13, 14, 15):
         write(address)
-        stripe(int(address > 4))
+        stripe(unused(address))
 
     # behind a pending header, which is dropped and counted first
-    for address in (7, 2, 12):
+    for address in (7, 2, 5, 12):
         stream.add(header_word(3, 2))
         write(address)
-        stripe(1 + int(address > 4))
+        stripe(1 + unused(address))
 
     # inside a stripe, which it cuts: mid-row, at a row boundary, at the first pair and at the last pair.
     # The word counts in the next stripe's status, and an unknown word before it in the cut stripe's.
     for address, received in ((9, 11), (6, 8), (14, 1), (5, 15)):
         stripe(0, 3, received)
         write(address)
-        stripe(1)
+        stripe(unused(address))
     stripe(1, 3, 5)
     unknown(1)
     write(13)
     stripe(1)
 
     # behind wider stripes, whose last rows are finished during the next stripe
-    for address, width in ((10, 32), (6, 64), (15, 32)):
+    for address, width in ((10, 32), (5, 64), (6, 64), (15, 32)):
         stripe(0, 5, width=width)
         write(address)
-        stripe(1)
+        stripe(unused(address))
 
     # near the count's limit, where the register words must saturate it and not wrap
     unknown(253)
@@ -656,15 +685,133 @@
     unknown(254)
     write(6)
     stripe(255)
+    unknown(254)
+    write(5)
+    stripe(254)
     unknown(253)
     for address in (5, 8, 6, 11):
         write(address)
     stripe(255)
     stripe(0)
 
-    expected = case.segment(stream, rmd_model.Model())
-    statuses = [(word & 0xFF, (word >> 15) & 1) for word in expected if word >> 28 == 4]
-    assert statuses[-len(planned):] == planned, "the status words differ from the sequences' counts"
+    # SIGNED STRIPES
+    # the bit set on one stripe and clear on the next, each written while the stripe before still drains
+    for bit in (1, 0, 1, 1, 0):
+        sign(bit)
+        stripe(0, 5, width=32)
+
+    # one- and two-row stripes, several of which have closed before the first of them sends its status word
+    for bit, height, width in ((1, 1, 8), (0, 1, 8), (1, 2, 8), (1, 1, 16), (0, 1, 8), (0, 2, 8), (1, 1, 8),
+                               (0, 1, 8), (1, 1, 8)):
+        sign(bit)
+        stripe(0, height, width=width)
+
+    # cut stripes with the bit set, whose signature covers the zero fill: mid-row by a header, at the
+    # first pair by a header, at a row boundary by the word that clears the bit, at the last pair by
+    # table words, and mid-row by a word to an unused address
+    sign(1)
+    stripe(0, 3, 11)
+    stripe(0, 3, 1)
+    stripe(0, 3, 8)
+    sign(0)
+    sign(1)
+    stripe(0, 3, 15)
+    changed = [[rng.randint(2000, 9000) for _ in range(4)] for _ in range(256)]
+    stream.table(changed, range(88, 92))
+    stripe(0, 3, 20)
+    write(12)
+    stripe(1)
+    stripe(0, 4, width=1024)
+
+    # Narrow signed stripes, each followed by a wider one. out_ready falls after each of the last words
+    # before the signature word in turn, for long enough that the FIFO fills around the two words.
+    swept = []
+    for number in range(18):
+        sign(1)
+        swept.append(len(planned))
+        stripe(0, 3, width=16)
+        sign(number % 2)
+        stripe(0, 3, width=96)
+
+    # a reset in mid-stripe, once the packer has sent rows of it, with the bit set
+    sign(1)
+    stripe(0, 6, width=128)
+    reset_point = stream.stripes[-1]["start"] + 4 * 64 + 43
+    expected = case.segment(stream, model, RESET_INPUT_FLOW, reset_point, 1, 4)
+    ends = stripe_ends(expected)
+    assert [end[1:] for end in ends[-len(planned):]] == planned, "the stripe ends differ from the sequences' plan"
+    signatures = [ends[len(ends) - len(planned) + number][0] + 1 for number in swept]
+    case.stalls = [(signature - 1 - number % 9, 8 if number < 9 else 24)
+                   for number, signature in enumerate(signatures)]
+
+    # RESETS
+    # The first stripe after the reset in mid-stripe sets the bit, so that a CRC left from before the
+    # reset shows, and its signature word leaves long before the next reset. That reset comes when
+    # one-row stripes, most of them signed, have closed and wait for their status words.
+    stream = restart()
+    sign(1)
+    stream.stripe(make_image(rng, 32, 4, 0))
+    sign(0)
+    stream.stripe(make_image(rng, 32, 3, 0))
+    for bit in (0, 1, 0, 1, 1, 1):
+        sign(bit)
+        stream.stripe(make_image(rng, 8, 1, 0))
+    case.segment(stream, model, RESET_INPUT_FLOW, len(stream.words), 2, 4)
+
+    # A stripe with the bit clear, which must find no bit left in the queue. Then a signed stripe whose
+    # status word has been taken, with its signature word in the output register and out_ready low
+    # while the next stripe fills the FIFO, when the reset comes.
+    stream = restart()
+    stream.stripe(make_image(rng, 16, 2, 0))
+    sign(1)
+    stream.stripe(make_image(rng, 64, 4, 0))
+    stream.stripe(make_image(rng, 32, 8, 0))
+    status = stripe_ends(rmd_model.Model().run(stream.words))[1][0]
+    case.segment(stream, model, RESET_OUTPUT_STALL, status + 1, 600, 4)
+
+    # The same with the stripe's last pixel word in the output register and its status and signature
+    # words in the FIFO. The reset can then let the status word out and drop the signature word.
+    stream = restart()
+    sign(1)
+    stream.stripe(make_image(rng, 32, 4, 0))
+    stream.stripe(make_image(rng, 64, 3, 0))
+    stream.stripe(make_image(rng, 32, 8, 0))
+    status = stripe_ends(rmd_model.Model().run(stream.words))[1][0]
+    case.segment(stream, model, RESET_OUTPUT_STALL, status - 1, 600, 4)
+
+    # RANDOM STRIPES
+    stream = restart()
+    sign(1)
+    stream.stripe(make_image(rng, 48, 5, 0))
+    for _ in range(16):
+        width = 4 * rng.randint(2, 48) if rng.random() < 0.9 else rng.choice((8, 1024))
+        height = rng.randint(1, 7)
+        if rng.random() < 0.7:
+            settings = Settings(rng.randint(0, 7), rng.randint(0, 3), rng.randint(0, 7), rng.randint(0, 7),
+                                rng.randint(0, 7))
+            stream.settings(settings)
+            values[:5] = settings.values
+        if rng.random() < 0.8:
+            sign(int(rng.random() < 0.6))
+        image = make_image(rng, width, height, values[0], noise=rng.uniform(0.5, 3))
+        event = rng.choice(("none", "none", "cut", "cut", "unused", "unknown", "table"))
+        if event == "cut":
+            stream.stripe(image, pixel_words=rng.randint(1, height * width // 2 - 1))
+        else:
+            stream.stripe(image)
+        if event == "unused":
+            stream.add(register_word(rng.randint(FIRST_UNUSED_ADDRESS, 15), rng.getrandbits(16)))
+        elif event == "unknown":
+            unknown(rng.randint(1, 3))
+        elif event == "table":
+            stream.table(distinct_table(rng), rng.sample(range(256), 2))
+    sign(1)
+    stream.stripe(make_image(rng, 24, 3, values[0]))
+    stream.words = [with_ignored_bits(word, rng) if rng.random() < 0.25 else word for word in stream.words]
+    ends = stripe_ends(case.segment(stream, model))
+    assert sum(end[3] for end in ends) >= 6 and any(end[2] and end[3] for end in ends), "too few signed stripes"
+    case.valid = random_pattern(rng, 20000, 0.8)
+    case.ready = random_pattern(rng, 20000, 0.75)
     return case
 
 
@@ -790,11 +937,11 @@
     "mix_seed2": lambda rng: mix(rng, 2),
     "narrowing": narrowing,
     "mix_seed3": lambda rng: mix(rng, 3, events=True),
-    "protocol_eco1": protocol_eco1,
+    "protocol_eco2": protocol_eco2,
 }
 
 # A run that extends another run's stream takes that run's seed.
-SEED_RUNS = {"protocol_eco1": "protocol"}
+SEED_RUNS = {"protocol_eco2": "protocol"}
 
 
 def main():
