+test=reset_fabric
+fabric_reset_edges=2
