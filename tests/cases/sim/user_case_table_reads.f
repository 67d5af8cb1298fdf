+test=tables
+user_case=table_reads
