--- a/model/vru_model.py
+++ b/model/vru_model.py
@@ -60,7 +60,7 @@
 REG_CRD_UNEXPECTED = 0x020
 REG_AMO_UNEXPECTED = 0x024
 REG_DROP_FULL = 0x040
-ID_VALUE = 0x56525501
+ID_VALUE = 0x56525502
 
 COUNTER_REGS = [REG_DROP_MALFORMED, REG_DROP_BOUNDARY, REG_DROP_CUT,
                 REG_DROP_OVERFLOW, REG_CRD_UNEXPECTED, REG_AMO_UNEXPECTED] + \
@@ -203,14 +203,20 @@
             return "SLVERR"
         if not self.mapped(offset):
             return "DECERR"
-        if strobe != 0xF or offset == REG_ID:
+        if offset == REG_ID:
             return "SLVERR"
         if offset == REG_VAULT_MAP:
+            # bytes without their strobe count as zero, and byte 0 must be written
+            if not strobe & 1:
+                return "SLVERR"
+            value &= sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
             shift = value & 0x1F
             if value >> 5 or not 7 <= shift <= 30:
                 return "SLVERR"
             self.vault_shift = shift
             return "OKAY"
+        if strobe != 0xF:
+            return "SLVERR"
         self.counters[offset] = 0
         return "OKAY"
 
