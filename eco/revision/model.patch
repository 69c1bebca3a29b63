diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -77,6 +77,10 @@
 the new interval. A counter that reaches 0xFFFF_FFFF holds there until the next snapshot or reset.
 ``run()`` takes the cycles that carry a snapshot as ``snapshots``.
 
+``read_register(address)`` gives the read data of the registers that hold no state: REVISION reads
+0x0000_0301, and an address that the register map does not list reads 0. ``haddr[1:0]`` is ignored. MODE
+to SLIPS raise ``ValueError``, since their values live on the hclk side.
+
 Interleave map
 --------------
 
diff -ru a/model/ofec_model.py b/model/ofec_model.py
--- a/model/ofec_model.py
+++ b/model/ofec_model.py
@@ -145,6 +145,24 @@
         return record
 
 
+# register map by haddr[11:2]
+REGISTERS = ("MODE", "BLOCK_ALIGN", "STATUS", "SNAPSHOT", "ACCEPTED", "ENCODED", "DROPPED", "SLIPS", "REVISION")
+REVISION = 0x0000_0301
+
+
+def read_register(address):
+    """Read data at a byte address, for the registers that hold no hclk-side state: REVISION, and 0 at
+    every address that the map does not list. The other registers raise, since the model has no hclk side."""
+    if not 0 <= address <= 0xFFF:
+        raise ValueError(f"address {address:#x} is not on haddr[11:0]")
+    index = address >> 2
+    if index >= len(REGISTERS):
+        return 0
+    if REGISTERS[index] == "REVISION":
+        return REVISION
+    raise ValueError(f"{REGISTERS[index]} is held on the hclk side, which the model leaves out")
+
+
 def sustained_stimulus(cycles, phase, seed=1):
     rng = random.Random(seed)
     stimulus = []
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -11,7 +11,8 @@
                         codeword, codeword_ok, encode_row, syndrome)
 from model.gf import alpha_power, clmul, degree, evaluate_binary, polymod
 from model.interleave import BANKS, LANES, PIECES, delay, reader_of, source_of
-from model.ofec_model import COUNTER_MASK, Counters, EncoderModel, run, sustained_stimulus
+from model.ofec_model import (COUNTER_MASK, REVISION, Counters, EncoderModel, read_register, run,
+                              sustained_stimulus)
 from model.pattern import evenly_spread
 
 BEAT_BITS = 1024
@@ -432,6 +433,27 @@
     assert min(astuple(plain[-1].counters)[:3]) > 0
 
 
+# registers
+
+def test_revision_reads_metal_1_on_base_3():
+    assert REVISION == 0x0000_0301
+    for address in range(0x020, 0x024):
+        assert read_register(address) == REVISION
+
+
+def test_revision_is_decoded_in_full():
+    neighbours = sorted(0x020 ^ 1 << bit for bit in range(2, 12))
+    assert neighbours == [0x000, 0x024, 0x028, 0x030, 0x060, 0x0A0, 0x120, 0x220, 0x420, 0x820]
+    for address in neighbours[1:]:
+        assert read_register(address) == 0
+    assert all(read_register(address) == 0 for address in range(0x024, 0x1000))
+    for address in range(0x000, 0x020, 4):
+        with pytest.raises(ValueError, match="hclk side"):
+            read_register(address)
+    with pytest.raises(ValueError, match="haddr"):
+        read_register(0x1020)
+
+
 # interleave map
 
 def column_group_source(set_index, row, old_bit):
