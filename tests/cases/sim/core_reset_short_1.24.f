+test=reset_core
+core_reset_ns=9.919
