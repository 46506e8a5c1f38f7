# R28: R (rows remaining) 11 bits wide
s/localparam int ROWS_W = 12;/localparam int ROWS_W = 11;/
