# Tape-out base with spare cells: the function of ECO 1, the same limits as mrfc
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mc_in_*"
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "mc_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram_256x64 = 4.0, fakeram7_256x32 = 2.0 }

# sustained throughput inside rows, in core cycles per tile, the largest over the runs that measure it
[[goal]]
figure = "bench_max_tile_cycles"
max = 4.0

# rate-loop turnaround
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 10

# pass-through latency, entry to exit
[[goal]]
figure = "bench_max_passthrough_cycles"
max = 2

[[goal]]
figure = "bench_min_passthrough_cycles"
min = 2

# outline fixed at RTL freeze: 205.308 x 287.550 um
[[goal]]
figure = "die_area_um2"
min = 59036
max = 59037
