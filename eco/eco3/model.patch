--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -326,8 +326,37 @@
     return case
 
 
+class Eco3Case(Case):
+    patch = "eco/eco3/model.patch"
+
+
+def eco3_map_lock(seed):
+    """VAULT_MAP writes between packets around MAP_LOCK: bit 31 without byte 3 strobed, bit 31 with an illegal
+    value, the locking write, and refused writes behind it. Each is followed by a read and a write to every vault
+    at an address that the map before gives to another vault, or for a refused write the map that it asked for.
+    The case ends locked, so the bench follows it with rst_core_n."""
+    case = Eco3Case("eco3_map_lock", seed)
+    writes = [(0x0000000C, 0x1), (0x8000000B, 0x7), (0x80000005, 0xF), (0xC000000D, 0xF),
+              (0x80FFFF0E, 0x9), (0x00000009, 0x1), (0x80000010, 0xF), (0x0000001A, 0x3),
+              (0x00000012, 0xF)]
+    for value, strobe in writes:
+        before = case.model.vault_shift
+        response = case.register_write(vm.REG_VAULT_MAP, value, strobe)
+        after = case.model.vault_shift
+        away = before if response == "OKAY" else value & 0x1F
+        for vault in range(vm.VAULTS):
+            for cmd in (0x11, 0x21):
+                while True:
+                    addr = case.random.getrandbits(34) & ~0x7F | 32 * case.random.randrange(4)
+                    addr = addr & ~(0xF << after) | vault << after
+                    if away == after or addr >> away & 0xF != vault:
+                        break
+                case.packet(cmd, addr)
+    return case
+
+
 CASES = {"basic": basic, "drops": drops, "eco2_full_drops": eco2_full_drops,
-         "eco2_map_bytes": eco2_map_bytes}
+         "eco2_map_bytes": eco2_map_bytes, "eco3_map_lock": eco3_map_lock}
 
 
 def main():
--- a/model/vru_model.py
+++ b/model/vru_model.py
@@ -60,7 +60,7 @@
 REG_CRD_UNEXPECTED = 0x020
 REG_AMO_UNEXPECTED = 0x024
 REG_DROP_FULL = 0x040
-ID_VALUE = 0x56525502
+ID_VALUE = 0x56525503
 
 COUNTER_REGS = [REG_DROP_MALFORMED, REG_DROP_BOUNDARY, REG_DROP_CUT,
                 REG_DROP_OVERFLOW, REG_CRD_UNEXPECTED, REG_AMO_UNEXPECTED] + \
@@ -182,6 +182,7 @@
 
     def __init__(self, vault_shift=VAULT_SHIFT_RESET, memory=None):
         self.vault_shift = vault_shift
+        self.map_lock = False
         self.memory = memory if memory is not None else Memory()
         self.counters = {reg: 0 for reg in COUNTER_REGS}
         self.open = None
@@ -207,13 +208,14 @@
             return "SLVERR"
         if offset == REG_VAULT_MAP:
             # bytes without their strobe count as zero, and byte 0 must be written
-            if not strobe & 1:
+            if self.map_lock or not strobe & 1:
                 return "SLVERR"
             value &= sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
             shift = value & 0x1F
-            if value >> 5 or not 7 <= shift <= 30:
+            if value >> 5 & 0x3FFFFFF or not 7 <= shift <= 30:
                 return "SLVERR"
             self.vault_shift = shift
+            self.map_lock = bool(value >> 31)
             return "OKAY"
         if strobe != 0xF:
             return "SLVERR"
@@ -228,7 +230,7 @@
         if offset == REG_ID:
             return ID_VALUE, "OKAY"
         if offset == REG_VAULT_MAP:
-            return self.vault_shift, "OKAY"
+            return self.vault_shift | self.map_lock << 31, "OKAY"
         return self.counters[offset], "OKAY"
 
     def count(self, reg):
