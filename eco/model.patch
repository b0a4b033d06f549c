diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -6,6 +6,8 @@
 INBOUND_LENGTH = {ALIGN: 2, MASK: 2, CELL: 4, SEARCH: 2, STATUS: 1}
 OUTBOUND_LENGTH = {MEAS: 8, SEARCH_RESULT: 4, STATUS_REPORT: 5}
 
+RELEASE_MAJOR, RELEASE_MINOR = 1, 1
+
 
 def header(kind, length, sequence=0):
     return (MARKER << 24) | (kind << 20) | (length << 8) | (sequence & 0xFF)
@@ -110,12 +112,14 @@
         (min(secondary, 0xFFFF) << 16) | min(primary, 0xFFFF)], sequence)
 
 
-def status_report(sequence, skipped, dropped, reorders, malformed, counter, aligned, symbol_mask, enabled):
+def status_report(sequence, skipped, dropped, reorders, malformed, counter, aligned, symbol_mask, enabled,
+                  release=(RELEASE_MAJOR, RELEASE_MINOR)):
+    major, minor = release
     return packet(STATUS_REPORT, [
         (min(skipped, 0xFFFF) << 16) | min(dropped, 0xFFFF),
         (min(reorders, 0xFFFF) << 16) | min(malformed, 0xFFFF),
         ((counter & 0xFFFF) << 16) | (int(aligned) << 15) | symbol_mask,
-        enabled], sequence)
+        (major << 24) | (minor << 16) | enabled], sequence)
 
 
 def parse_outbound(words):
@@ -145,6 +149,8 @@
         return {'found': bool(payload[0] >> 31), 'cell_id': (payload[0] >> 16) & 0x1FF,
                 'second_half': bool((payload[0] >> 8) & 1), 'sector': payload[0] & 0x3,
                 'sample_counter': payload[1], 'secondary': payload[2] >> 16, 'primary': payload[2] & 0xFFFF}
+    assert (payload[3] >> 8) & 0xFF == 0, 'STATUS word 4 with bits 15:8 set'
     return {'skipped': payload[0] >> 16, 'dropped': payload[0] & 0xFFFF, 'reorders': payload[1] >> 16,
             'malformed': payload[1] & 0xFFFF, 'counter': payload[2] >> 16, 'aligned': bool((payload[2] >> 15) & 1),
-            'mask': payload[2] & 0x3FFF, 'enabled': payload[3] & 0xFF}
+            'mask': payload[2] & 0x3FFF, 'release': (payload[3] >> 24, (payload[3] >> 16) & 0xFF),
+            'enabled': payload[3] & 0xFF}
diff -ruN a/model/test_packets.py b/model/test_packets.py
--- a/model/test_packets.py
+++ b/model/test_packets.py
@@ -1,7 +1,11 @@
+import os
+import re
 import sys
 
 import packets as p
 
+BENCH_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tb', 'receiver_tb_pkg.sv')
+
 
 def test_inbound_round_trip():
     words = (p.align(0x1234, 139) + p.mask(0x0891) + p.cell(5, 301, frequency=-20, slope=7)
@@ -49,6 +53,42 @@
     assert result == {'found': True, 'cell_id': 301, 'second_half': True, 'sector': 1,
                       'sample_counter': 123456, 'secondary': 0xFFFF, 'primary': 2022}
     assert status['malformed'] == 4 and status['mask'] == 0x0891 and status['aligned'] and status['enabled'] == 0x81
+    assert status['release'] == (1, 1)
+
+
+def test_status_release():
+    report = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0x0F)
+    assert report[4] == 0x0101000F
+    assert p.parse_outbound(report)[0][3]['release'] == (p.RELEASE_MAJOR, p.RELEASE_MINOR)
+
+    other = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0x0F, release=(2, 3))
+    assert other[4] == 0x0203000F
+    assert p.parse_outbound(other)[0][3]['release'] == (2, 3)
+
+    # release 1.0 sends 0 above the enabled positions
+    first = p.status_report(0, 0, 0, 0, 0, 0, False, 0x0891, 0xFF, release=(0, 0))
+    assert first[4] == 0xFF
+    fields = p.parse_outbound(first)[0][3]
+    assert fields['release'] == (0, 0) and fields['enabled'] == 0xFF
+
+    spoiled = report[:4] + [report[4] | 0x100] + report[5:]
+    try:
+        p.parse_outbound(spoiled)
+    except AssertionError:
+        pass
+    else:
+        raise AssertionError('bits 15:8 of STATUS word 4 were accepted')
+
+
+def test_bench_release_matches():
+    with open(BENCH_PACKAGE) as source:
+        text = source.read()
+    numbers = {}
+    for name in ('RELEASE_MAJOR', 'RELEASE_MINOR'):
+        found = re.search(rf"localparam logic \[7:0\] {name} = 8'd(\d+);", text)
+        assert found, f'{name} is not in {BENCH_PACKAGE}'
+        numbers[name] = int(found.group(1))
+    assert (numbers['RELEASE_MAJOR'], numbers['RELEASE_MINOR']) == (p.RELEASE_MAJOR, p.RELEASE_MINOR)
 
 
 if __name__ == '__main__':
