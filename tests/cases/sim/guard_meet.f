+test=tables
+period_ns=0.802
