+test=queue_order
