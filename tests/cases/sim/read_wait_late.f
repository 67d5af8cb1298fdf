+test=queue_order
+read_wait_first=80
