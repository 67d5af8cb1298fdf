+test=reset_core
+core_reset_ns=7.999
