+test=directed
