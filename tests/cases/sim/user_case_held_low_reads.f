+test=reset_fabric
+user_case=held_low_reads
