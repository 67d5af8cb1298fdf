+test=tables
+user_case=membership_write
