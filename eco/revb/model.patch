--- a/model/dwe_model.py
+++ b/model/dwe_model.py
@@ -17,7 +17,7 @@
 REG_AID_ADDR = 0x08
 REG_AID_LO = 0x09
 REG_AID_HI = 0x0A
-ID_VALUE = 0x44574531
+ID_VALUE = 0x44574532
 
 TILE_FIELDS_MASK = 0x1F1FFFFF
 
@@ -387,7 +387,7 @@
                     self.expected = (0, 0)
                 self.run()
         elif addr == REG_ERRORS:
-            self.errors &= ~value & 0x3
+            self.errors &= ~value & 0x7
         elif addr == REG_AID_ADDR:
             self.aid_addr = value & 0xFF
         elif addr == REG_AID_LO:
@@ -501,11 +501,15 @@
         if failed:
             error_symbol, error_beat = self.expected
             self.count_failed += 1
+            if self.count_failed & 0xFFFF == 0:
+                self.errors |= 4
         else:
             error_symbol, error_beat = 0, 0
             for data in list_beats(tile.candidates):
                 self.egress.append((KIND_LIST, 0, data))
             self.count_completed += 1
+            if self.count_completed & 0xFFFF == 0:
+                self.errors |= 4
         self.egress.append((KIND_SUMMARY, 1, summary_beat(
             config.tile, config.last, config.satellite, failed, errors,
             error_symbol, error_beat, tile.metric_sum >> 10)))
