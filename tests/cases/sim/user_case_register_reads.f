+test=tables
+user_case=register_reads
