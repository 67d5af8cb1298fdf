+test=reset_core
