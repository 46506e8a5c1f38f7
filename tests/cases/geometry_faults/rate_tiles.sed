# R28: T (tiles remaining) 20 bits wide
s/localparam int TILES_W = 21;/localparam int TILES_W = 20;/
