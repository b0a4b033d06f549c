diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -6,7 +6,8 @@
 INBOUND_LENGTH = {ALIGN: 2, MASK: 2, CELL: 4, SEARCH: 2, STATUS: 1}
 OUTBOUND_LENGTH = {MEAS: 8, SEARCH_RESULT: 4, STATUS_REPORT: 5}
 
-RELEASE_MAJOR, RELEASE_MINOR = 1, 1
+RELEASE_MAJOR, RELEASE_MINOR = 1, 2
+TRACKED_CELLS, TRACKERS = 2, 4
 
 
 def header(kind, length, sequence=0):
@@ -113,13 +114,14 @@
 
 
 def status_report(sequence, skipped, dropped, reorders, malformed, counter, aligned, symbol_mask, enabled,
-                  release=(RELEASE_MAJOR, RELEASE_MINOR)):
+                  release=(RELEASE_MAJOR, RELEASE_MINOR), capacity=(TRACKED_CELLS, TRACKERS)):
     major, minor = release
+    cells, trackers = capacity
     return packet(STATUS_REPORT, [
         (min(skipped, 0xFFFF) << 16) | min(dropped, 0xFFFF),
         (min(reorders, 0xFFFF) << 16) | min(malformed, 0xFFFF),
         ((counter & 0xFFFF) << 16) | (int(aligned) << 15) | symbol_mask,
-        (major << 24) | (minor << 16) | enabled], sequence)
+        (major << 24) | (minor << 16) | (cells << 12) | (trackers << 8) | enabled], sequence)
 
 
 def parse_outbound(words):
@@ -149,8 +151,10 @@
         return {'found': bool(payload[0] >> 31), 'cell_id': (payload[0] >> 16) & 0x1FF,
                 'second_half': bool((payload[0] >> 8) & 1), 'sector': payload[0] & 0x3,
                 'sample_counter': payload[1], 'secondary': payload[2] >> 16, 'primary': payload[2] & 0xFFFF}
-    assert (payload[3] >> 8) & 0xFF == 0, 'STATUS word 4 with bits 15:8 set'
+    cells, trackers = (payload[3] >> 12) & 0xF, (payload[3] >> 8) & 0xF
+    # releases before 1.2 send 0 for the capacity
+    assert (cells, trackers) == (0, 0) or cells * trackers == 8, 'STATUS capacity does not fill the eight positions'
     return {'skipped': payload[0] >> 16, 'dropped': payload[0] & 0xFFFF, 'reorders': payload[1] >> 16,
             'malformed': payload[1] & 0xFFFF, 'counter': payload[2] >> 16, 'aligned': bool((payload[2] >> 15) & 1),
             'mask': payload[2] & 0x3FFF, 'release': (payload[3] >> 24, (payload[3] >> 16) & 0xFF),
-            'enabled': payload[3] & 0xFF}
+            'capacity': (cells, trackers), 'enabled': payload[3] & 0xFF}
diff -ruN a/model/test_packets.py b/model/test_packets.py
--- a/model/test_packets.py
+++ b/model/test_packets.py
@@ -53,42 +53,47 @@
     assert result == {'found': True, 'cell_id': 301, 'second_half': True, 'sector': 1,
                       'sample_counter': 123456, 'secondary': 0xFFFF, 'primary': 2022}
     assert status['malformed'] == 4 and status['mask'] == 0x0891 and status['aligned'] and status['enabled'] == 0x81
-    assert status['release'] == (1, 1)
+    assert status['release'] == (1, 2) and status['capacity'] == (2, 4)
 
 
 def test_status_release():
     report = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0x0F)
-    assert report[4] == 0x0101000F
-    assert p.parse_outbound(report)[0][3]['release'] == (p.RELEASE_MAJOR, p.RELEASE_MINOR)
+    assert report[4] == 0x0102240F
+    fields = p.parse_outbound(report)[0][3]
+    assert fields['release'] == (p.RELEASE_MAJOR, p.RELEASE_MINOR)
+    assert fields['capacity'] == (p.TRACKED_CELLS, p.TRACKERS) and fields['enabled'] == 0x0F
+
+    other = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0x0F, release=(2, 3), capacity=(1, 8))
+    assert other[4] == 0x0203180F
+    fields = p.parse_outbound(other)[0][3]
+    assert fields['release'] == (2, 3) and fields['capacity'] == (1, 8)
+
+    # releases 1.0 and 1.1 send 0 in bits 15:8
+    for release, word in (((0, 0), 0xFF), ((1, 1), 0x010100FF)):
+        older = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0xFF, release=release, capacity=(0, 0))
+        assert older[4] == word
+        fields = p.parse_outbound(older)[0][3]
+        assert fields['release'] == release and fields['capacity'] == (0, 0) and fields['enabled'] == 0xFF
 
-    other = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0x0F, release=(2, 3))
-    assert other[4] == 0x0203000F
-    assert p.parse_outbound(other)[0][3]['release'] == (2, 3)
-
-    # release 1.0 sends 0 above the enabled positions
-    first = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0xFF, release=(0, 0))
-    assert first[4] == 0xFF
-    fields = p.parse_outbound(first)[0][3]
-    assert fields['release'] == (0, 0) and fields['enabled'] == 0xFF
-
-    spoiled = report[:4] + [report[4] | 0x100] + report[5:]
+    spoiled = report[:4] + [report[4] | 0x1000] + report[5:]
     try:
         p.parse_outbound(spoiled)
     except AssertionError:
         pass
     else:
-        raise AssertionError('bits 15:8 of STATUS word 4 were accepted')
+        raise AssertionError('a capacity of 3 cells in 4 trackers was accepted')
 
 
 def test_bench_release_matches():
     with open(BENCH_PACKAGE) as source:
         text = source.read()
     numbers = {}
-    for name in ('RELEASE_MAJOR', 'RELEASE_MINOR'):
-        found = re.search(rf"localparam logic \[7:0\] {name} = 8'd(\d+);", text)
+    for name, width in (('RELEASE_MAJOR', 8), ('RELEASE_MINOR', 8), ('TRACKED_CELLS', 4), ('TRACKERS', 4)):
+        found = re.search(rf"localparam logic \[{width - 1}:0\] {name} = {width}'d(\d+);", text)
         assert found, f'{name} is not in {BENCH_PACKAGE}'
         numbers[name] = int(found.group(1))
     assert (numbers['RELEASE_MAJOR'], numbers['RELEASE_MINOR']) == (p.RELEASE_MAJOR, p.RELEASE_MINOR)
+    assert (numbers['TRACKED_CELLS'], numbers['TRACKERS']) == (p.TRACKED_CELLS, p.TRACKERS)
 
 
 if __name__ == '__main__':
