+test=queue_order
+queue_bound=6
