--- a/model/rmd_model.py
+++ b/model/rmd_model.py
@@ -587,6 +587,8 @@
     def _register(self, address, value):
         if address < len(REGISTER_NAMES):
             self.registers[REGISTER_NAMES[address]] = value & REGISTER_MASKS[address]
+        else:
+            self._drop()
 
     def _table(self, channel, bin, value):
         if channel == CHANNEL_B:
