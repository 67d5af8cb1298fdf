+test=reset_fabric
