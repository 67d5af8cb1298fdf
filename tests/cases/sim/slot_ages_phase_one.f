+test=queue_order
+slot_age_phase=1
