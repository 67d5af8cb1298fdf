+test=tables
+user_case=counter_low_read
