set max_displacement 50
