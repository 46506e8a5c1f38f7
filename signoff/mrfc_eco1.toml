# ECO 1 on the released routed database: the patched RTL and testbench (copies in the build folder), the patched
# RTL's own synthesis as the reference of equivalence, and the layout that the ECO stage made from the release's
include = "signoff/mrfc_eco1.limits.toml"
design = "designs/mrfc_eco1.json"

[files]
synth = "build/flow_eco1/synth/mrfc.v"
def = "build/flow_eco1/final/mrfc.def"
gds = "build/flow_eco1/final/mrfc.gds"

# Removed: the four tie cells that drove axi_awcache, which the AW register drives now. Added clock sinks: the 28
# registers of AXI_ATTR, its start copy, its core copy and axi_awcache, each on a leaf of its own clock branch.
[frozen]
start = "build/flow/final/mrfc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_2393_", "_2394_", "_2414_", "_2415_", "u_regs.axi_attr*", "u_regs.shadow_axi_attr*", "u_regs.u_core.axi_attr*", "u_axi.axi_awcache*"]
reason = "the tie cells of axi_awcache drive nothing once the AW register drives the port, and the new registers are clock sinks that the ECO adds to the released tree"

# the ECO's own targets, as the specification states them (ECO 1, targets)
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 600

[[mode]]
name = "func"
sdc = ["constraints/mrfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrfc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[power]
mode = "func"
corner = "SS"

# Each rail has bumps on a 50 um grid over the whole die, and the VSS grid is offset half a pitch
# from the VDD grid in both directions, centered on the die (VDD columns at x 2.65 + 50 i, rows at
# y 6.275 + 50 j, VSS 25 um further along both axes). A bump sits on an M8 and M9 crossing of its own
# rail and feeds the points of that rail's M9 strap under its 16 um pad, every 2 um.
sources.VDD = [
  ["M9", 4.280, 2.275], ["M9", 4.280, 4.275], ["M9", 4.280, 6.275], ["M9", 4.280, 8.275], ["M9", 4.280, 10.275], ["M9", 4.280, 12.275], ["M9", 4.280, 14.275],
  ["M9", 53.254, 2.275], ["M9", 53.254, 4.275], ["M9", 53.254, 6.275], ["M9", 53.254, 8.275], ["M9", 53.254, 10.275], ["M9", 53.254, 12.275], ["M9", 53.254, 14.275],
  ["M9", 103.254, 2.275], ["M9", 103.254, 4.275], ["M9", 103.254, 6.275], ["M9", 103.254, 8.275], ["M9", 103.254, 10.275], ["M9", 103.254, 12.275], ["M9", 103.254, 14.275],
  ["M9", 153.254, 2.275], ["M9", 153.254, 4.275], ["M9", 153.254, 6.275], ["M9", 153.254, 8.275], ["M9", 153.254, 10.275], ["M9", 153.254, 12.275], ["M9", 153.254, 14.275],
  ["M9", 202.228, 2.275], ["M9", 202.228, 4.275], ["M9", 202.228, 6.275], ["M9", 202.228, 8.275], ["M9", 202.228, 10.275], ["M9", 202.228, 12.275], ["M9", 202.228, 14.275],
  ["M9", 4.280, 48.275], ["M9", 4.280, 50.275], ["M9", 4.280, 52.275], ["M9", 4.280, 54.275], ["M9", 4.280, 56.275], ["M9", 4.280, 58.275], ["M9", 4.280, 60.275], ["M9", 4.280, 62.275], ["M9", 4.280, 64.275],
  ["M9", 53.254, 48.275], ["M9", 53.254, 50.275], ["M9", 53.254, 52.275], ["M9", 53.254, 54.275], ["M9", 53.254, 56.275], ["M9", 53.254, 58.275], ["M9", 53.254, 60.275], ["M9", 53.254, 62.275], ["M9", 53.254, 64.275],
  ["M9", 103.254, 48.275], ["M9", 103.254, 50.275], ["M9", 103.254, 52.275], ["M9", 103.254, 54.275], ["M9", 103.254, 56.275], ["M9", 103.254, 58.275], ["M9", 103.254, 60.275], ["M9", 103.254, 62.275], ["M9", 103.254, 64.275],
  ["M9", 153.254, 48.275], ["M9", 153.254, 50.275], ["M9", 153.254, 52.275], ["M9", 153.254, 54.275], ["M9", 153.254, 56.275], ["M9", 153.254, 58.275], ["M9", 153.254, 60.275], ["M9", 153.254, 62.275], ["M9", 153.254, 64.275],
  ["M9", 202.228, 48.275], ["M9", 202.228, 50.275], ["M9", 202.228, 52.275], ["M9", 202.228, 54.275], ["M9", 202.228, 56.275], ["M9", 202.228, 58.275], ["M9", 202.228, 60.275], ["M9", 202.228, 62.275], ["M9", 202.228, 64.275],
  ["M9", 4.280, 98.275], ["M9", 4.280, 100.275], ["M9", 4.280, 102.275], ["M9", 4.280, 104.275], ["M9", 4.280, 106.275], ["M9", 4.280, 108.275], ["M9", 4.280, 110.275], ["M9", 4.280, 112.275], ["M9", 4.280, 114.275],
  ["M9", 53.254, 98.275], ["M9", 53.254, 100.275], ["M9", 53.254, 102.275], ["M9", 53.254, 104.275], ["M9", 53.254, 106.275], ["M9", 53.254, 108.275], ["M9", 53.254, 110.275], ["M9", 53.254, 112.275], ["M9", 53.254, 114.275],
  ["M9", 103.254, 98.275], ["M9", 103.254, 100.275], ["M9", 103.254, 102.275], ["M9", 103.254, 104.275], ["M9", 103.254, 106.275], ["M9", 103.254, 108.275], ["M9", 103.254, 110.275], ["M9", 103.254, 112.275], ["M9", 103.254, 114.275],
  ["M9", 153.254, 98.275], ["M9", 153.254, 100.275], ["M9", 153.254, 102.275], ["M9", 153.254, 104.275], ["M9", 153.254, 106.275], ["M9", 153.254, 108.275], ["M9", 153.254, 110.275], ["M9", 153.254, 112.275], ["M9", 153.254, 114.275],
  ["M9", 202.228, 98.275], ["M9", 202.228, 100.275], ["M9", 202.228, 102.275], ["M9", 202.228, 104.275], ["M9", 202.228, 106.275], ["M9", 202.228, 108.275], ["M9", 202.228, 110.275], ["M9", 202.228, 112.275], ["M9", 202.228, 114.275],
  ["M9", 4.280, 148.275], ["M9", 4.280, 150.275], ["M9", 4.280, 152.275], ["M9", 4.280, 154.275], ["M9", 4.280, 156.275], ["M9", 4.280, 158.275], ["M9", 4.280, 160.275], ["M9", 4.280, 162.275], ["M9", 4.280, 164.275],
  ["M9", 53.254, 148.275], ["M9", 53.254, 150.275], ["M9", 53.254, 152.275], ["M9", 53.254, 154.275], ["M9", 53.254, 156.275], ["M9", 53.254, 158.275], ["M9", 53.254, 160.275], ["M9", 53.254, 162.275], ["M9", 53.254, 164.275],
  ["M9", 103.254, 148.275], ["M9", 103.254, 150.275], ["M9", 103.254, 152.275], ["M9", 103.254, 154.275], ["M9", 103.254, 156.275], ["M9", 103.254, 158.275], ["M9", 103.254, 160.275], ["M9", 103.254, 162.275], ["M9", 103.254, 164.275],
  ["M9", 153.254, 148.275], ["M9", 153.254, 150.275], ["M9", 153.254, 152.275], ["M9", 153.254, 154.275], ["M9", 153.254, 156.275], ["M9", 153.254, 158.275], ["M9", 153.254, 160.275], ["M9", 153.254, 162.275], ["M9", 153.254, 164.275],
  ["M9", 202.228, 148.275], ["M9", 202.228, 150.275], ["M9", 202.228, 152.275], ["M9", 202.228, 154.275], ["M9", 202.228, 156.275], ["M9", 202.228, 158.275], ["M9", 202.228, 160.275], ["M9", 202.228, 162.275], ["M9", 202.228, 164.275],
  ["M9", 4.280, 198.275], ["M9", 4.280, 200.275], ["M9", 4.280, 202.275], ["M9", 4.280, 204.275], ["M9", 4.280, 206.275], ["M9", 4.280, 208.275], ["M9", 4.280, 210.275], ["M9", 4.280, 212.275], ["M9", 4.280, 214.275],
  ["M9", 53.254, 198.275], ["M9", 53.254, 200.275], ["M9", 53.254, 202.275], ["M9", 53.254, 204.275], ["M9", 53.254, 206.275], ["M9", 53.254, 208.275], ["M9", 53.254, 210.275], ["M9", 53.254, 212.275], ["M9", 53.254, 214.275],
  ["M9", 103.254, 198.275], ["M9", 103.254, 200.275], ["M9", 103.254, 202.275], ["M9", 103.254, 204.275], ["M9", 103.254, 206.275], ["M9", 103.254, 208.275], ["M9", 103.254, 210.275], ["M9", 103.254, 212.275], ["M9", 103.254, 214.275],
  ["M9", 153.254, 198.275], ["M9", 153.254, 200.275], ["M9", 153.254, 202.275], ["M9", 153.254, 204.275], ["M9", 153.254, 206.275], ["M9", 153.254, 208.275], ["M9", 153.254, 210.275], ["M9", 153.254, 212.275], ["M9", 153.254, 214.275],
  ["M9", 202.228, 198.275], ["M9", 202.228, 200.275], ["M9", 202.228, 202.275], ["M9", 202.228, 204.275], ["M9", 202.228, 206.275], ["M9", 202.228, 208.275], ["M9", 202.228, 210.275], ["M9", 202.228, 212.275], ["M9", 202.228, 214.275],
  ["M9", 4.280, 248.275], ["M9", 4.280, 250.275], ["M9", 4.280, 252.275], ["M9", 4.280, 254.275], ["M9", 4.280, 256.275], ["M9", 4.280, 258.275], ["M9", 4.280, 260.275], ["M9", 4.280, 262.275], ["M9", 4.280, 264.275],
  ["M9", 53.254, 248.275], ["M9", 53.254, 250.275], ["M9", 53.254, 252.275], ["M9", 53.254, 254.275], ["M9", 53.254, 256.275], ["M9", 53.254, 258.275], ["M9", 53.254, 260.275], ["M9", 53.254, 262.275], ["M9", 53.254, 264.275],
  ["M9", 103.254, 248.275], ["M9", 103.254, 250.275], ["M9", 103.254, 252.275], ["M9", 103.254, 254.275], ["M9", 103.254, 256.275], ["M9", 103.254, 258.275], ["M9", 103.254, 260.275], ["M9", 103.254, 262.275], ["M9", 103.254, 264.275],
  ["M9", 153.254, 248.275], ["M9", 153.254, 250.275], ["M9", 153.254, 252.275], ["M9", 153.254, 254.275], ["M9", 153.254, 256.275], ["M9", 153.254, 258.275], ["M9", 153.254, 260.275], ["M9", 153.254, 262.275], ["M9", 153.254, 264.275],
  ["M9", 202.228, 248.275], ["M9", 202.228, 250.275], ["M9", 202.228, 252.275], ["M9", 202.228, 254.275], ["M9", 202.228, 256.275], ["M9", 202.228, 258.275], ["M9", 202.228, 260.275], ["M9", 202.228, 262.275], ["M9", 202.228, 264.275],
]
sources.VSS = [
  ["M9", 25.254, 23.275], ["M9", 25.254, 25.275], ["M9", 25.254, 27.275], ["M9", 25.254, 29.275], ["M9", 25.254, 31.275], ["M9", 25.254, 33.275], ["M9", 25.254, 35.275], ["M9", 25.254, 37.275], ["M9", 25.254, 39.275],
  ["M9", 75.254, 23.275], ["M9", 75.254, 25.275], ["M9", 75.254, 27.275], ["M9", 75.254, 29.275], ["M9", 75.254, 31.275], ["M9", 75.254, 33.275], ["M9", 75.254, 35.275], ["M9", 75.254, 37.275], ["M9", 75.254, 39.275],
  ["M9", 125.254, 23.275], ["M9", 125.254, 25.275], ["M9", 125.254, 27.275], ["M9", 125.254, 29.275], ["M9", 125.254, 31.275], ["M9", 125.254, 33.275], ["M9", 125.254, 35.275], ["M9", 125.254, 37.275], ["M9", 125.254, 39.275],
  ["M9", 175.254, 23.275], ["M9", 175.254, 25.275], ["M9", 175.254, 27.275], ["M9", 175.254, 29.275], ["M9", 175.254, 31.275], ["M9", 175.254, 33.275], ["M9", 175.254, 35.275], ["M9", 175.254, 37.275], ["M9", 175.254, 39.275],
  ["M9", 25.254, 73.275], ["M9", 25.254, 75.275], ["M9", 25.254, 77.275], ["M9", 25.254, 79.275], ["M9", 25.254, 81.275], ["M9", 25.254, 83.275], ["M9", 25.254, 85.275], ["M9", 25.254, 87.275], ["M9", 25.254, 89.275],
  ["M9", 75.254, 73.275], ["M9", 75.254, 75.275], ["M9", 75.254, 77.275], ["M9", 75.254, 79.275], ["M9", 75.254, 81.275], ["M9", 75.254, 83.275], ["M9", 75.254, 85.275], ["M9", 75.254, 87.275], ["M9", 75.254, 89.275],
  ["M9", 125.254, 73.275], ["M9", 125.254, 75.275], ["M9", 125.254, 77.275], ["M9", 125.254, 79.275], ["M9", 125.254, 81.275], ["M9", 125.254, 83.275], ["M9", 125.254, 85.275], ["M9", 125.254, 87.275], ["M9", 125.254, 89.275],
  ["M9", 175.254, 73.275], ["M9", 175.254, 75.275], ["M9", 175.254, 77.275], ["M9", 175.254, 79.275], ["M9", 175.254, 81.275], ["M9", 175.254, 83.275], ["M9", 175.254, 85.275], ["M9", 175.254, 87.275], ["M9", 175.254, 89.275],
  ["M9", 25.254, 123.275], ["M9", 25.254, 125.275], ["M9", 25.254, 127.275], ["M9", 25.254, 129.275], ["M9", 25.254, 131.275], ["M9", 25.254, 133.275], ["M9", 25.254, 135.275], ["M9", 25.254, 137.275], ["M9", 25.254, 139.275],
  ["M9", 75.254, 123.275], ["M9", 75.254, 125.275], ["M9", 75.254, 127.275], ["M9", 75.254, 129.275], ["M9", 75.254, 131.275], ["M9", 75.254, 133.275], ["M9", 75.254, 135.275], ["M9", 75.254, 137.275], ["M9", 75.254, 139.275],
  ["M9", 125.254, 123.275], ["M9", 125.254, 125.275], ["M9", 125.254, 127.275], ["M9", 125.254, 129.275], ["M9", 125.254, 131.275], ["M9", 125.254, 133.275], ["M9", 125.254, 135.275], ["M9", 125.254, 137.275], ["M9", 125.254, 139.275],
  ["M9", 175.254, 123.275], ["M9", 175.254, 125.275], ["M9", 175.254, 127.275], ["M9", 175.254, 129.275], ["M9", 175.254, 131.275], ["M9", 175.254, 133.275], ["M9", 175.254, 135.275], ["M9", 175.254, 137.275], ["M9", 175.254, 139.275],
  ["M9", 25.254, 173.275], ["M9", 25.254, 175.275], ["M9", 25.254, 177.275], ["M9", 25.254, 179.275], ["M9", 25.254, 181.275], ["M9", 25.254, 183.275], ["M9", 25.254, 185.275], ["M9", 25.254, 187.275], ["M9", 25.254, 189.275],
  ["M9", 75.254, 173.275], ["M9", 75.254, 175.275], ["M9", 75.254, 177.275], ["M9", 75.254, 179.275], ["M9", 75.254, 181.275], ["M9", 75.254, 183.275], ["M9", 75.254, 185.275], ["M9", 75.254, 187.275], ["M9", 75.254, 189.275],
  ["M9", 125.254, 173.275], ["M9", 125.254, 175.275], ["M9", 125.254, 177.275], ["M9", 125.254, 179.275], ["M9", 125.254, 181.275], ["M9", 125.254, 183.275], ["M9", 125.254, 185.275], ["M9", 125.254, 187.275], ["M9", 125.254, 189.275],
  ["M9", 175.254, 173.275], ["M9", 175.254, 175.275], ["M9", 175.254, 177.275], ["M9", 175.254, 179.275], ["M9", 175.254, 181.275], ["M9", 175.254, 183.275], ["M9", 175.254, 185.275], ["M9", 175.254, 187.275], ["M9", 175.254, 189.275],
  ["M9", 25.254, 223.275], ["M9", 25.254, 225.275], ["M9", 25.254, 227.275], ["M9", 25.254, 229.275], ["M9", 25.254, 231.275], ["M9", 25.254, 233.275], ["M9", 25.254, 235.275], ["M9", 25.254, 237.275], ["M9", 25.254, 239.275],
  ["M9", 75.254, 223.275], ["M9", 75.254, 225.275], ["M9", 75.254, 227.275], ["M9", 75.254, 229.275], ["M9", 75.254, 231.275], ["M9", 75.254, 233.275], ["M9", 75.254, 235.275], ["M9", 75.254, 237.275], ["M9", 75.254, 239.275],
  ["M9", 125.254, 223.275], ["M9", 125.254, 225.275], ["M9", 125.254, 227.275], ["M9", 125.254, 229.275], ["M9", 125.254, 231.275], ["M9", 125.254, 233.275], ["M9", 125.254, 235.275], ["M9", 125.254, 237.275], ["M9", 125.254, 239.275],
  ["M9", 175.254, 223.275], ["M9", 175.254, 225.275], ["M9", 175.254, 227.275], ["M9", 175.254, 229.275], ["M9", 175.254, 231.275], ["M9", 175.254, 233.275], ["M9", 175.254, 235.275], ["M9", 175.254, 237.275], ["M9", 175.254, 239.275],
  ["M9", 25.254, 273.275], ["M9", 25.254, 275.275], ["M9", 25.254, 277.275], ["M9", 25.254, 279.275], ["M9", 25.254, 281.275], ["M9", 25.254, 283.275], ["M9", 25.254, 285.275],
  ["M9", 75.254, 273.275], ["M9", 75.254, 275.275], ["M9", 75.254, 277.275], ["M9", 75.254, 279.275], ["M9", 75.254, 281.275], ["M9", 75.254, 283.275], ["M9", 75.254, 285.275],
  ["M9", 125.254, 273.275], ["M9", 125.254, 275.275], ["M9", 125.254, 277.275], ["M9", 125.254, 279.275], ["M9", 125.254, 281.275], ["M9", 125.254, 283.275], ["M9", 125.254, 285.275],
  ["M9", 175.254, 273.275], ["M9", 175.254, 275.275], ["M9", 175.254, 277.275], ["M9", 175.254, 279.275], ["M9", 175.254, 281.275], ["M9", 175.254, 283.275], ["M9", 175.254, 285.275],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains in the layout flow"

# test session: the reset synchronizers are bypassed and scan muxes carry the chains
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "frst_n", "smp_*", "axi_*", "mc_in_*", "ahb_*", "scan_in*"]
reason = "in shift the resets come straight from the pins and the functional inputs only load the chains, whose paths scan timing bounds"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "frst_n"]
reason = "each outside reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_reset_out", "u_regs.u_core.running", "u_regs.fabric_reset_out", "u_regs.u_start_channel.request", "u_regs.u_start_channel.acknowledge", "u_regs.u_refstep_channel.request", "u_regs.u_refstep_channel.acknowledge", "u_regs.u_status_channel.request", "u_regs.u_status_channel.acknowledge"]
gated_by = ["u_regs.core_reset", "u_regs.fabric_reset"]
reason = "reset states, the core run state, and the request and acknowledge of the three handshakes of the register block"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_*", "u_regs.refstep_value"]
reason = "frame settings and reference step held in fclk until the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.status_*"]
reason = "event word and counters of the last frame held in clk until the fabric side takes them after the synchronized request"

[[coverage.exclude]]
module = "mrfc_recip_table"
reason = "a table entry is reached only by the weight sum that selects it; the table is written by its generator from the specification's formula"

[[coverage.exclude]]
module = "mrfc_rate"
text = ["if (loop_negative) begin"]
reason = "the spare bytes cannot fall below zero once the start check has accepted the budget, which the budget bound in the specification shows"

[[coverage.exclude]]
module = "mrfc_reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_async_n : stage2;"]
reason = "test_mode is high only in the test session, which the sign-off bench does not enter. The capture-mode reset simulation drives it outside that bench, on rtl/ in CI (make check-reset-bypass) and on the level's final netlist in make signoff (make checks)."

[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_awlock", "axi_awprot", "axi_awqos", "axi_awsize", "axi_wstrb"]
reason = "fixed burst attributes and full strobes, as the interface specifies for every write"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "axi_bid"]
reason = "the slave decodes word addresses, treats NONSEQ and SEQ alike and ignores burst and protection; responses are counted per burst, whatever their ID"
