+test=tables
+user_case=chunk_write
