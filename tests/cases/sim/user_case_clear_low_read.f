+test=tables
+user_case=clear_low_read
