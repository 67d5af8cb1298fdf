+test=reset_fabric
+user_case=held_over_reset
