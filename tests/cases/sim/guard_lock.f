+test=tables
+period_ns=1.25
