diff -ru a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -50,6 +50,7 @@
 ``align``       MODE.ALIGN as the gearbox sees it (``cfg_align``)
 ``relock``      BLOCK_ALIGN.RELOCK as the gearbox sees it (``cfg_relock``)
 ``reset``       the clk domain's registered reset; registers take reset values at the cycle's end
+``snapshot``    the clk domain takes a SNAPSHOT write in this cycle
 =============== =============================================================================
 
 =================== =========================================================================
@@ -65,11 +66,17 @@
 ``slip``            an alignment slip (``stat_slip``)
 ``level_after_set`` buffer bits after this cycle's set has left, before the beat is added
 ``counters``        ACCEPTED, ENCODED, DROPPED and SLIPS after this cycle
+``snapshot``        the four counts copied in this cycle, or ``None`` without a snapshot
 =================== =========================================================================
 
 A beat on the ports in cycle c is decided in cycle c+1. A set that leaves the buffer in cycle t is on the
 output ports in cycle t+7, so a set that does not wait has a latency of 9 cycles.
 
+Each counter counts the events since the last snapshot or reset. A snapshot copies the counts of the
+cycle before and restarts the counters in the same cycle, so an event in that cycle is the first count of
+the new interval. A counter that reaches 0xFFFF_FFFF holds there until the next snapshot or reset.
+``run()`` takes the cycles that carry a snapshot as ``snapshots``.
+
 Interleave map
 --------------
 
@@ -99,9 +106,9 @@
 -----------
 
 The model has no hclk side. The AHB-Lite register block, the configuration handshake, STATUS, the
-SNAPSHOT copy and the reset synchronizer are left out, and the configuration and reset are given as the
-clk domain sees them. Scan and the lanes' internal stages (SRAM addresses, mesh stations, piece
-delays, stall behaviour of the history loop) are not modelled. At ROWS_PER_LANE = 1 the code, the map and
-the sets are the same, so the model's rows are the reference for both sizes, in order, without their
-cycles. The lanes are modelled by what they produce, which the history loop guarantees whether or not the
-encoder stalls.
+snapshot's transfer to hclk and the reset synchronizer are left out, and the configuration, the snapshot
+and the reset are given as the clk domain sees them. Scan and the lanes' internal stages (SRAM addresses,
+mesh stations, piece delays, stall behaviour of the history loop) are not modelled. At ROWS_PER_LANE = 1
+the code, the map and the sets are the same, so the model's rows are the reference for both sizes, in
+order, without their cycles. The lanes are modelled by what they produce, which the history loop
+guarantees whether or not the encoder stalls.
diff -ru a/model/ofec_model.py b/model/ofec_model.py
--- a/model/ofec_model.py
+++ b/model/ofec_model.py
@@ -1,6 +1,6 @@
 import argparse
 import random
-from dataclasses import dataclass, field
+from dataclasses import astuple, dataclass, field
 
 from .code import PAYLOAD_BITS, ROW_BITS, encode_row
 from .gearbox import BEAT_BITS, BLOCK_BEATS, Beat, Gearbox
@@ -39,6 +39,10 @@
     dropped: int = 0
     slips: int = 0
 
+    def counted(self, events):
+        return Counters(*(min(count + int(event), COUNTER_MASK)
+                          for count, event in zip(astuple(self), astuple(events))))
+
 
 @dataclass
 class Cycle:
@@ -55,6 +59,7 @@
     level_after_set: int
     locked: bool
     counters: Counters = field(default_factory=Counters)
+    snapshot: Counters | None = None
 
 
 class Lanes:
@@ -99,7 +104,7 @@
         self.in_flight = []
         self.counters = Counters()
 
-    def step(self, valid, sof, data, enable=True, align=False, relock=True, reset=False):
+    def step(self, valid, sof, data, enable=True, align=False, relock=True, reset=False, snapshot=False):
         cycle = self.cycle
 
         # output port register
@@ -108,7 +113,6 @@
             coded = self.in_flight.pop(0)
             self.row_bstart = coded.bstart
             self.row_data = coded.data
-            self.counters.encoded = (self.counters.encoded + 1) & COUNTER_MASK
 
         gear = self.gearbox.step(self.station, enable, align, relock, cycle)
 
@@ -118,13 +122,17 @@
             result.cycle = cycle + LANE_TO_PORT
             self.in_flight.append(result)
 
-        self.counters.accepted = (self.counters.accepted + gear.accepted) & COUNTER_MASK
-        self.counters.dropped = (self.counters.dropped + gear.dropped) & COUNTER_MASK
-        self.counters.slips = (self.counters.slips + gear.slip) & COUNTER_MASK
+        # counters
+        copy = None
+        if snapshot:
+            copy = self.counters
+            self.counters = Counters()
+        events = Counters(gear.accepted, coded is not None, gear.dropped, gear.slip)
+        self.counters = self.counters.counted(events)
 
         record = Cycle(cycle, coded is not None, self.row_bstart, self.row_data, coded,
                        gear.accepted, gear.dropped, gear.slip, gear.relocked, gear.emitted,
-                       gear.level_after_set, gear.locked, Counters(**vars(self.counters)))
+                       gear.level_after_set, gear.locked, Counters(**vars(self.counters)), copy)
 
         # input station
         self.station = Beat(data, sof, cycle) if valid else None
@@ -150,11 +158,11 @@
     return stimulus
 
 
-def run(stimulus, enable=True, align=False, relock=True, drain=0, model=None):
+def run(stimulus, enable=True, align=False, relock=True, drain=0, model=None, snapshots=()):
     model = model or EncoderModel()
-    records = [model.step(valid, sof, data, enable, align, relock) for valid, sof, data in stimulus]
-    records += [model.step(False, False, 0, enable, align, relock) for _ in range(drain)]
-    return records
+    stimulus = list(stimulus) + [(False, False, 0)] * drain
+    return [model.step(valid, sof, data, enable, align, relock, snapshot=model.cycle in snapshots)
+            for valid, sof, data in stimulus]
 
 
 def main():
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,5 +1,6 @@
 import random
 import sys
+from dataclasses import astuple, fields
 from pathlib import Path
 
 import pytest
@@ -10,7 +11,7 @@
                         codeword, codeword_ok, encode_row, syndrome)
 from model.gf import alpha_power, clmul, degree, evaluate_binary, polymod
 from model.interleave import BANKS, LANES, PIECES, delay, reader_of, source_of
-from model.ofec_model import EncoderModel, run, sustained_stimulus
+from model.ofec_model import COUNTER_MASK, Counters, EncoderModel, run, sustained_stimulus
 from model.pattern import evenly_spread
 
 BEAT_BITS = 1024
@@ -340,6 +341,97 @@
     assert not records[216].accepted and records[217].accepted
 
 
+# counters and snapshots
+
+COUNTER_NAMES = [counter.name for counter in fields(Counters)]
+
+
+def counted_events(records):
+    return Counters(sum(record.accepted for record in records), sum(record.row_valid for record in records),
+                    sum(record.dropped for record in records), sum(record.slip for record in records))
+
+
+def counter_stimulus(name):
+    # slips come from an aligned stream, the other three from a burst that overruns the buffer
+    if name == "slips":
+        return aligned_stimulus(400, {0, 111, 150, 222, 261, 333}, seed=43), {"align": True, "relock": False}
+    return bursty_stimulus(400, 71, 1.0), {}
+
+
+def test_snapshot_copies_and_restarts_the_counters():
+    stimulus = bursty_stimulus(600, 72, 1.0)
+    plain = run(stimulus, drain=12)
+    records = run(stimulus, drain=12, snapshots={300})
+
+    taken = records[300]
+    assert [record.cycle for record in records if record.snapshot is not None] == [300]
+    assert taken.snapshot == plain[299].counters == counted_events(records[:300])
+    assert min(astuple(taken.snapshot)[:3]) > 0
+    assert taken.counters == counted_events(records[300:301])
+    assert records[-1].counters == counted_events(records[300:])
+    assert records[-1].counters != plain[-1].counters
+    assert [record.coded for record in records] == [record.coded for record in plain]
+
+
+@pytest.mark.parametrize("name", COUNTER_NAMES)
+def test_event_in_the_snapshot_cycle_counts_once(name):
+    stimulus, options = counter_stimulus(name)
+    plain = run(stimulus, drain=12, **options)
+    cycle = next(record.cycle for record in plain[100:] if getattr(counted_events([record]), name))
+    records = run(stimulus, drain=12, snapshots={cycle}, **options)
+
+    before = getattr(records[cycle].snapshot, name)
+    assert before == getattr(plain[cycle - 1].counters, name)
+    assert getattr(records[cycle].counters, name) == 1
+    assert before + getattr(records[-1].counters, name) == getattr(plain[-1].counters, name)
+
+
+@pytest.mark.parametrize("name", COUNTER_NAMES)
+def test_counter_holds_at_all_ones(name):
+    stimulus, options = counter_stimulus(name)
+    plain = run(stimulus, drain=12, **options)
+    assert getattr(plain[-1].counters, name) >= 2
+
+    model = EncoderModel()
+    setattr(model.counters, name, COUNTER_MASK - 1)
+    records = run(stimulus, drain=12, model=model, **options)
+    for record, reference in zip(records, plain):
+        expected = min(COUNTER_MASK - 1 + getattr(reference.counters, name), COUNTER_MASK)
+        assert getattr(record.counters, name) == expected
+        for other in COUNTER_NAMES:
+            if other != name:
+                assert getattr(record.counters, other) == getattr(reference.counters, other)
+    assert getattr(records[-1].counters, name) == COUNTER_MASK
+
+    taken = model.step(False, False, 0, snapshot=True, **options)
+    assert getattr(taken.snapshot, name) == COUNTER_MASK
+    assert taken.counters == counted_events([taken])
+
+    setattr(model.counters, name, COUNTER_MASK)
+    model.step(False, False, 0, reset=True, **options)
+    assert getattr(model.step(False, False, 0, **options).counters, name) == 0
+
+
+def test_snapshots_add_up_to_the_total():
+    stimulus = bursty_stimulus(600, 73, 1.0)
+    snapshots = {200, 201, 202, 599} | set(random.Random(74).sample(range(612), 40))
+    plain = run(stimulus, drain=12)
+    records = run(stimulus, drain=12, snapshots=snapshots)
+
+    copies = [record for record in records if record.snapshot is not None]
+    assert [record.cycle for record in copies] == sorted(snapshots)
+    assert records[201].snapshot == counted_events(records[200:201])
+    assert records[202].snapshot == counted_events(records[201:202])
+    previous = 0
+    for record in copies:
+        assert record.snapshot == counted_events(records[previous:record.cycle])
+        previous = record.cycle
+
+    intervals = [astuple(record.snapshot) for record in copies] + [astuple(records[-1].counters)]
+    assert Counters(*map(sum, zip(*intervals))) == plain[-1].counters == counted_events(plain)
+    assert min(astuple(plain[-1].counters)[:3]) > 0
+
+
 # interleave map
 
 def column_group_source(set_index, row, old_bit):
