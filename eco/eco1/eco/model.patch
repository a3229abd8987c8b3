--- a/model/rcmd_model.py
+++ b/model/rcmd_model.py
@@ -317,13 +317,15 @@
     def _record_channel(self, record):
         return record.channel if self.four_channel else 0
 
-    def _qp_is_set(self, channel, row):
+    def _is_late(self, channel, row):
+        """A record is late when its row has its QP or lies up to 128 rows behind the open row."""
         last = self.last_row[channel]
         if last is None:
             return False
-        if row == last:
+        distance = (row - last) & 0xFF
+        if distance == 0 or distance >= 128:
             return True
-        return self.next_looked_up[channel] and row == (last + 1) & 0xFF
+        return self.next_looked_up[channel] and distance == 1
 
     def offer_record(self, data):
         """Queue a record on the lookahead stream; it moves as far as the store lets it."""
@@ -346,7 +348,7 @@
 
             record = self.input_register
             channel = self._record_channel(record)
-            if self._qp_is_set(channel, record.row):
+            if self._is_late(channel, record.row):
                 self.status |= LA_STALE
                 self.input_register = None
                 continue
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -291,6 +291,99 @@
     assert not model.status & LA_STALE
 
 
+def test_late_records_behind_the_open_row():
+    model = configured()
+    play(model, 0, 10)
+    for row in (9, 8, 138):
+        model.offer_record(encode_record(0x1000, 6, row))
+        assert model.status & LA_STALE
+        assert model.input_register is None
+        assert not model.entry_valid[row]
+        assert model.write(STATUS, LA_STALE)
+
+
+def test_records_ahead_of_the_open_row():
+    model = configured()
+    play(model, 0, 10)
+    model.offer_record(encode_record(0x1000, 12, 12))
+    model.offer_record(encode_record(0x1000, 137, 137))
+    assert model.entry_valid[12]
+    assert model.entry_valid[137]
+    assert not model.status & LA_STALE
+
+    play(model, 1, 10, row_end=1)
+    for row in range(11, 137):
+        play_row(model, row)
+    targets = {search.record.row: search.record.target for search in model.searches}
+    assert targets[12] == 12
+    assert targets[137] == 137
+    assert not model.entry_valid[12]
+    assert not model.entry_valid[137]
+    assert not model.status & LA_STALE
+
+
+def test_record_128_rows_ahead_is_dropped():
+    model = configured()
+    play(model, 0, 10)
+
+    # dropped, not held back
+    model.offer_record(encode_record(0x1000, 1, 138))
+    model.offer_record(encode_record(0x1000, 2, 11))
+    assert model.status & LA_STALE
+    assert not model.entry_valid[138]
+    assert model.entry_valid[11]
+    assert model.input_register is None
+
+
+def test_late_records_per_channel():
+    model = configured(four_channel=1)
+    play_row(model, 5, channel=1)
+    play(model, 0, 100, channel=2)
+
+    for row in (99, 98, 228):
+        model.offer_record(encode_record(0x1000, 6, row, channel=2))
+        assert model.status & LA_STALE
+        assert model.input_register is None
+        assert model.write(STATUS, LA_STALE)
+
+    # channel 1 at row 5 and channel 3 before its first row keep theirs
+    model.offer_record(encode_record(0x1000, 7, 102, channel=2))
+    model.offer_record(encode_record(0x1000, 11, 227, channel=2))
+    model.offer_record(encode_record(0x1000, 8, 99, channel=1))
+    model.offer_record(encode_record(0x1000, 9, 228, channel=3))
+    assert model.entry_valid[2 << 6 | 38]
+    assert model.entries[2 << 6 | 35].row == 227
+    assert model.entry_valid[1 << 6 | 35]
+    assert model.entry_valid[3 << 6 | 36]
+    assert not model.status & LA_STALE
+
+    model.offer_record(encode_record(0x1000, 10, 4, channel=1))
+    assert model.status & LA_STALE
+    assert model.write(STATUS, LA_STALE)
+
+    play(model, 1, 100, channel=2, row_end=1)
+    play_row(model, 101, channel=2)
+    assert model.searches[-1].record.target == 7
+    assert not model.status & LA_STALE
+
+
+def test_records_before_the_first_row():
+    model = configured()
+    for row in (200, 129, 5):
+        model.offer_record(encode_record(0x1000, row, row))
+        assert model.entry_valid[row]
+    assert not model.status & LA_STALE
+
+    # a waiting record is judged again when the first row opens
+    model.offer_record(encode_record(0x1000, 55, 5))
+    assert model.input_register.row == 5
+    play(model, 0, 10)
+    assert model.status & LA_STALE
+    assert model.input_register is None
+    assert model.entry_valid[200]
+    assert model.entry_valid[129]
+
+
 # Registers
 
 def test_register_protection():
