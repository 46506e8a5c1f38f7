set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros come with a typical view only, so their arcs get twice the margin
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
