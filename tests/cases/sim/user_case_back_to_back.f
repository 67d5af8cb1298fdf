+test=tables
+user_case=back_to_back
