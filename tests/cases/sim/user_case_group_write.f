+test=tables
+user_case=group_write
