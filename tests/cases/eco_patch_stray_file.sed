# Bad ECO patch: it also changes rtl/lpc_trigger.sv, a file outside the ECO. It still
# applies, and the patch check must fail on it.
$a\
diff --git a/rtl/lpc_trigger.sv b/rtl/lpc_trigger.sv\
--- a/rtl/lpc_trigger.sv\
+++ b/rtl/lpc_trigger.sv\
@@ -1 +1,2 @@\
+// stray line\
 // Trigger sequencer. Every stage compares its value and mask with the four S5 lanes
