+test=tables
+user_case=high_reads
