+test=reset_fabric
+user_case=held_status_write
