# R25: the cost SRAM macro chosen by the plane alone, column bit 8 ignored on read and on write
s/assign read_macro = {read_plane, read_col\[8\]};/assign read_macro = {read_plane, 1'b0};/
s/assign write_macro = {write_plane, write_col\[8\]};/assign write_macro = {write_plane, 1'b0};/
