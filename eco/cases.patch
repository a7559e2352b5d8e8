--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -522,9 +522,8 @@
     return case
 
 
-def protocol(rng):
+def protocol_stream(rng):
     """Cut stripes, dropped headers, unknown kinds and stray pixel words."""
-    case = Case("protocol")
     stream = Stream()
     table = realistic_table(rng)
     stream.table(table)
@@ -589,7 +588,83 @@
     stream.add(0x5000_0000, register_word(9, 0xFFFF), register_word(15, 0x1234))
     stream.settings(Settings(7, 2, 3, 6, 0))
     stream.stripe(make_image(rng, 1024, 4, 7))
-    case.segment(stream, rmd_model.Model())
+    return stream
+
+
+def protocol(rng):
+    case = Case("protocol")
+    case.segment(protocol_stream(rng), rmd_model.Model())
+    return case
+
+
+def protocol_eco1(rng):
+    """The protocol stream, then register words to every address, each counted alone in the next status word."""
+    case = Case("protocol_eco1")
+    stream = protocol_stream(rng)
+    values = [7, 2, 3, 6, 0]                  # the settings that the protocol stream leaves
+    planned = []
+
+    def write(address):
+        if address < len(values):
+            choices = [value for value in range(rmd_model.REGISTER_MASKS[address] + 1) if value != values[address]]
+            values[address] = rng.choice(choices)
+            stream.add(register_word(address, values[address]))
+        else:
+            stream.add(register_word(address, rng.getrandbits(16)))
+
+    def stripe(count, height=2, pixel_words=None, width=16):
+        stream.stripe(make_image(rng, width, height, values[0]), pixel_words)
+        planned.append((count, int(pixel_words is not None)))
+
+    def unknown(words):
+        stream.add(*[(rng.randint(4, 15) << 28) | rng.getrandbits(28) for _ in range(words)])
+
+    # every address, the first with the block idle, the others behind a stripe whose rows still drain
+    due = len(rmd_model.Model().run(stream.words))
+    case.pauses.append((len(stream.words) - 1, 6000, due))
+    for address in (6, 0, 5, 1, 7, 2, 8, 3, 9, 4, 10, 11, 12, 13, 14, 15):
+        write(address)
+        stripe(int(address > 4))
+
+    # behind a pending header, which is dropped and counted first
+    for address in (7, 2, 12):
+        stream.add(header_word(3, 2))
+        write(address)
+        stripe(1 + int(address > 4))
+
+    # inside a stripe, which it cuts: mid-row, at a row boundary, at the first pair and at the last pair.
+    # The word counts in the next stripe's status, and an unknown word before it in the cut stripe's.
+    for address, received in ((9, 11), (6, 8), (14, 1), (5, 15)):
+        stripe(0, 3, received)
+        write(address)
+        stripe(1)
+    stripe(1, 3, 5)
+    unknown(1)
+    write(13)
+    stripe(1)
+
+    # behind wider stripes, whose last rows are finished during the next stripe
+    for address, width in ((10, 32), (6, 64), (15, 32)):
+        stripe(0, 5, width=width)
+        write(address)
+        stripe(1)
+
+    # near the count's limit, where the register words must saturate it and not wrap
+    unknown(253)
+    write(9)
+    stripe(254)
+    unknown(254)
+    write(6)
+    stripe(255)
+    unknown(253)
+    for address in (5, 8, 6, 11):
+        write(address)
+    stripe(255)
+    stripe(0)
+
+    expected = case.segment(stream, rmd_model.Model())
+    statuses = [(word & 0xFF, (word >> 15) & 1) for word in expected if word >> 28 == 4]
+    assert statuses[-len(planned):] == planned, "the status words differ from the sequences' counts"
     return case
 
 
@@ -715,26 +790,34 @@
     "mix_seed2": lambda rng: mix(rng, 2),
     "narrowing": narrowing,
     "mix_seed3": lambda rng: mix(rng, 3, events=True),
+    "protocol_eco1": protocol_eco1,
 }
 
+# A run that extends another run's stream takes that run's seed.
+SEED_RUNS = {"protocol_eco1": "protocol"}
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
     parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
     parser.add_argument("--check", action="store_true",
-                        help="write into a scratch folder and fail if tests/cases differs")
+                        help="write into a scratch folder and fail if the case folder differs")
+    parser.add_argument("--cases", type=Path, default=CASES, help="case folder (default: tests/cases)")
     arguments = parser.parse_args()
     check_encoders()
-    scratch = Path(tempfile.mkdtemp()) if arguments.check else CASES
+    scratch = Path(tempfile.mkdtemp()) if arguments.check else arguments.cases
     stale = []
-    for index, (name, make_case) in enumerate(RUNS.items()):
+    names = list(RUNS)
+    for name, make_case in RUNS.items():
         if arguments.runs and name not in arguments.runs:
             continue
         # Each run has its own seed, so that one run can change without moving the others.
-        make_case(random.Random(1000 + index)).write(scratch)
+        seed = 1000 + names.index(SEED_RUNS.get(name, name))
+        make_case(random.Random(seed)).write(scratch)
         if arguments.check:
             files = sorted(path.name for path in (scratch / name).iterdir())
-            match, mismatch, errors = filecmp.cmpfiles(scratch / name, CASES / name, files, shallow=False)
+            match, mismatch, errors = filecmp.cmpfiles(scratch / name, arguments.cases / name, files,
+                                                       shallow=False)
             stale += [f"{name}/{file}" for file in mismatch + errors]
     if arguments.check:
         shutil.rmtree(scratch)
