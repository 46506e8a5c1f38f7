# R31: the spare-byte multiplicand S taken at 31 bits
s/\.multiplicand(spare_start\[31:0\]),/.multiplicand({1'b0, spare_start[30:0]}),/
