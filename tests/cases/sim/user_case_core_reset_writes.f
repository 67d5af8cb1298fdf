+test=reset_core
+user_case=core_reset_writes
