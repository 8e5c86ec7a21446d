diff -u a/model/vihuela_model.py b/model/vihuela_model.py
--- a/model/vihuela_model.py
+++ b/model/vihuela_model.py
@@ -183,17 +183,33 @@
             lane = 16 * high
             self.masks[ftype] = (self.masks[ftype] & ~(REG_MASK << lane)) | (data << lane)
 
-    def write_in_flight(self, addr, data):
-        """A write while words are in flight.  Only a raise of READ_LATENCY
-        with SOURCE unchanged keeps every compare, and the slice at which it
-        applies is free."""
+    def write_in_flight(self, addr, data, held=None):
+        """A write whose edge comes while words are in flight, giving CONTROL
+        as held after it.  SOURCE is always written and a READ_LATENCY not
+        lower than the one held is taken.  A lower one is taken only when
+        `held` is false, the delay line then holding no word at the write's
+        edge.  The slice at which SOURCE applies is free.  Without `held` only
+        a raise with SOURCE unchanged is accepted."""
         addr &= 0x3F
         data &= 0xF
-        if addr != CONTROL or (data & 0x3) != self.source \
-                or ((data >> 2) & 0x3) + 1 <= self.read_latency:
-            raise ValueError(f"write of {data:#x} to register {addr:#04x} in flight is not "
-                             "a raise of READ_LATENCY")
+        latency = ((data >> 2) & 0x3) + 1
+        if held is None:
+            if addr != CONTROL or (data & 0x3) != self.source or latency <= self.read_latency:
+                raise ValueError(f"write of {data:#x} to register {addr:#04x} in flight is not "
+                                 "a raise of READ_LATENCY")
+        elif addr != CONTROL:
+            raise ValueError(f"write of {data:#x} to register {addr:#04x} in flight")
+        elif held and latency < self.read_latency:
+            data = (self.control & 0xC) | (data & 0x3)
         self.control = data
+        return self.control
+
+    def holds_word(self, presented, edge):
+        """Whether the delay line holds a word at `edge`: a word presented in
+        one of the cycles `presented` has t + 7 <= edge < t + 7 + READ_LATENCY,
+        counted with the value held.  With requests at least three cycles
+        apart, no word that has already been compared can match."""
+        return any(t + 7 <= edge < t + 7 + self.read_latency for t in presented)
 
     def status(self):
         self.require_results()
