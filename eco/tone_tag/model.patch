--- a/model/stream.py
+++ b/model/stream.py
@@ -11,9 +11,9 @@
 
 # WORD BUILDERS
 
-def tone(path, data, spare_header=0):
-    """Tone word (header, data); spare_header fills the ignored header bits [7:4]."""
-    return (TONE | (path & 3) << 2 | (spare_header & 0xF) << 4, data)
+def tone(path, data, tag=0):
+    """Tone word (header, data); tag sets the tone tag in header bits [7:4]."""
+    return (TONE | (path & 3) << 2 | (tag & 0xF) << 4, data)
 
 
 def phasor(channel, path, ci, cq):
@@ -89,7 +89,7 @@
         """Accept one word; returns the output words it releases (empty unless an end word)."""
         kind = header & 3
         if kind == TONE:
-            self._tone((header >> 2) & 3, data)
+            self._tone((header >> 2) & 3, (header >> 4) & 0xF, data)
         elif kind == CONFIG:
             self._config((header >> 4) & 0xF, data)
         elif kind == END:
@@ -98,9 +98,10 @@
             self.bad = True
         return []
 
-    def _tone(self, path, data):
+    def _tone(self, path, tag, data):
         li, lq, ri, rq, channel = tone_fields(data)
-        if channel >= CHANNELS:
+        # A tagged tone is a bad word from release 1.1 on, and its pair stays free.
+        if tag or channel >= CHANNELS:
             self.bad = True
             return
         key = (channel, path)
