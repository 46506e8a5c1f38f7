350s/assign open_load = code_valid || flush;/assign open_load = 1'b1;/
