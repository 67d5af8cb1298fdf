+test=tables
