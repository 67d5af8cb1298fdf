+test=directed
+slot_seven_reach
