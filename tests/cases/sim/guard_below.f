+test=tables
+period_ns=0.79
