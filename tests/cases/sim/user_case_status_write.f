+test=tables
+user_case=status_write
