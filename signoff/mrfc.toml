include = "signoff/mrfc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mrfc.v"
def = "build/flow/final/mrfc.def"
gds = "build/flow/final/mrfc.gds"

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

# bumps on a 50 um pitch for each rail, in the same four columns, with the VSS rows half a pitch above the VDD rows.
# Each bump feeds the points of its own rail's M9 strap under a 16 um pad.
sources.VDD = [
  ["M9", 34.28, 10.64], ["M9", 34.28, 14.64], ["M9", 34.28, 18.64], ["M9", 34.28, 22.64], ["M9", 34.28, 26.64],
  ["M9", 84.28, 10.64], ["M9", 84.28, 14.64], ["M9", 84.28, 18.64], ["M9", 84.28, 22.64], ["M9", 84.28, 26.64],
  ["M9", 134.28, 10.64], ["M9", 134.28, 14.64], ["M9", 134.28, 18.64], ["M9", 134.28, 22.64], ["M9", 134.28, 26.64],
  ["M9", 184.28, 10.64], ["M9", 184.28, 14.64], ["M9", 184.28, 18.64], ["M9", 184.28, 22.64], ["M9", 184.28, 26.64],
  ["M9", 34.28, 60.64], ["M9", 34.28, 64.64], ["M9", 34.28, 68.64], ["M9", 34.28, 72.64], ["M9", 34.28, 76.64],
  ["M9", 84.28, 60.64], ["M9", 84.28, 64.64], ["M9", 84.28, 68.64], ["M9", 84.28, 72.64], ["M9", 84.28, 76.64],
  ["M9", 134.28, 60.64], ["M9", 134.28, 64.64], ["M9", 134.28, 68.64], ["M9", 134.28, 72.64], ["M9", 134.28, 76.64],
  ["M9", 184.28, 60.64], ["M9", 184.28, 64.64], ["M9", 184.28, 68.64], ["M9", 184.28, 72.64], ["M9", 184.28, 76.64],
  ["M9", 34.28, 110.64], ["M9", 34.28, 114.64], ["M9", 34.28, 118.64], ["M9", 34.28, 122.64], ["M9", 34.28, 126.64],
  ["M9", 84.28, 110.64], ["M9", 84.28, 114.64], ["M9", 84.28, 118.64], ["M9", 84.28, 122.64], ["M9", 84.28, 126.64],
  ["M9", 134.28, 110.64], ["M9", 134.28, 114.64], ["M9", 134.28, 118.64], ["M9", 134.28, 122.64], ["M9", 134.28, 126.64],
  ["M9", 184.28, 110.64], ["M9", 184.28, 114.64], ["M9", 184.28, 118.64], ["M9", 184.28, 122.64], ["M9", 184.28, 126.64],
  ["M9", 34.28, 160.64], ["M9", 34.28, 164.64], ["M9", 34.28, 168.64], ["M9", 34.28, 172.64], ["M9", 34.28, 176.64],
  ["M9", 84.28, 160.64], ["M9", 84.28, 164.64], ["M9", 84.28, 168.64], ["M9", 84.28, 172.64], ["M9", 84.28, 176.64],
  ["M9", 134.28, 160.64], ["M9", 134.28, 164.64], ["M9", 134.28, 168.64], ["M9", 134.28, 172.64], ["M9", 134.28, 176.64],
  ["M9", 184.28, 160.64], ["M9", 184.28, 164.64], ["M9", 184.28, 168.64], ["M9", 184.28, 172.64], ["M9", 184.28, 176.64],
  ["M9", 34.28, 210.64], ["M9", 34.28, 214.64], ["M9", 34.28, 218.64], ["M9", 34.28, 222.64], ["M9", 34.28, 226.64],
  ["M9", 84.28, 210.64], ["M9", 84.28, 214.64], ["M9", 84.28, 218.64], ["M9", 84.28, 222.64], ["M9", 84.28, 226.64],
  ["M9", 134.28, 210.64], ["M9", 134.28, 214.64], ["M9", 134.28, 218.64], ["M9", 134.28, 222.64], ["M9", 134.28, 226.64],
  ["M9", 184.28, 210.64], ["M9", 184.28, 214.64], ["M9", 184.28, 218.64], ["M9", 184.28, 222.64], ["M9", 184.28, 226.64],
  ["M9", 34.28, 260.64], ["M9", 34.28, 264.64], ["M9", 34.28, 268.64], ["M9", 34.28, 272.64], ["M9", 34.28, 276.64],
  ["M9", 84.28, 260.64], ["M9", 84.28, 264.64], ["M9", 84.28, 268.64], ["M9", 84.28, 272.64], ["M9", 84.28, 276.64],
  ["M9", 134.28, 260.64], ["M9", 134.28, 264.64], ["M9", 134.28, 268.64], ["M9", 134.28, 272.64], ["M9", 134.28, 276.64],
  ["M9", 184.28, 260.64], ["M9", 184.28, 264.64], ["M9", 184.28, 268.64], ["M9", 184.28, 272.64], ["M9", 184.28, 276.64],
]
sources.VSS = [
  ["M9", 31.08, 35.64], ["M9", 31.08, 39.64], ["M9", 31.08, 43.64], ["M9", 31.08, 47.64], ["M9", 31.08, 51.64],
  ["M9", 81.08, 35.64], ["M9", 81.08, 39.64], ["M9", 81.08, 43.64], ["M9", 81.08, 47.64], ["M9", 81.08, 51.64],
  ["M9", 131.08, 35.64], ["M9", 131.08, 39.64], ["M9", 131.08, 43.64], ["M9", 131.08, 47.64], ["M9", 131.08, 51.64],
  ["M9", 181.08, 35.64], ["M9", 181.08, 39.64], ["M9", 181.08, 43.64], ["M9", 181.08, 47.64], ["M9", 181.08, 51.64],
  ["M9", 31.08, 85.64], ["M9", 31.08, 89.64], ["M9", 31.08, 93.64], ["M9", 31.08, 97.64], ["M9", 31.08, 101.64],
  ["M9", 81.08, 85.64], ["M9", 81.08, 89.64], ["M9", 81.08, 93.64], ["M9", 81.08, 97.64], ["M9", 81.08, 101.64],
  ["M9", 131.08, 85.64], ["M9", 131.08, 89.64], ["M9", 131.08, 93.64], ["M9", 131.08, 97.64], ["M9", 131.08, 101.64],
  ["M9", 181.08, 85.64], ["M9", 181.08, 89.64], ["M9", 181.08, 93.64], ["M9", 181.08, 97.64], ["M9", 181.08, 101.64],
  ["M9", 31.08, 135.64], ["M9", 31.08, 139.64], ["M9", 31.08, 143.64], ["M9", 31.08, 147.64], ["M9", 31.08, 151.64],
  ["M9", 81.08, 135.64], ["M9", 81.08, 139.64], ["M9", 81.08, 143.64], ["M9", 81.08, 147.64], ["M9", 81.08, 151.64],
  ["M9", 131.08, 135.64], ["M9", 131.08, 139.64], ["M9", 131.08, 143.64], ["M9", 131.08, 147.64], ["M9", 131.08, 151.64],
  ["M9", 181.08, 135.64], ["M9", 181.08, 139.64], ["M9", 181.08, 143.64], ["M9", 181.08, 147.64], ["M9", 181.08, 151.64],
  ["M9", 31.08, 185.64], ["M9", 31.08, 189.64], ["M9", 31.08, 193.64], ["M9", 31.08, 197.64], ["M9", 31.08, 201.64],
  ["M9", 81.08, 185.64], ["M9", 81.08, 189.64], ["M9", 81.08, 193.64], ["M9", 81.08, 197.64], ["M9", 81.08, 201.64],
  ["M9", 131.08, 185.64], ["M9", 131.08, 189.64], ["M9", 131.08, 193.64], ["M9", 131.08, 197.64], ["M9", 131.08, 201.64],
  ["M9", 181.08, 185.64], ["M9", 181.08, 189.64], ["M9", 181.08, 193.64], ["M9", 181.08, 197.64], ["M9", 181.08, 201.64],
  ["M9", 31.08, 235.64], ["M9", 31.08, 239.64], ["M9", 31.08, 243.64], ["M9", 31.08, 247.64], ["M9", 31.08, 251.64],
  ["M9", 81.08, 235.64], ["M9", 81.08, 239.64], ["M9", 81.08, 243.64], ["M9", 81.08, 247.64], ["M9", 81.08, 251.64],
  ["M9", 131.08, 235.64], ["M9", 131.08, 239.64], ["M9", 131.08, 243.64], ["M9", 131.08, 247.64], ["M9", 131.08, 251.64],
  ["M9", 181.08, 235.64], ["M9", 181.08, 239.64], ["M9", 181.08, 243.64], ["M9", 181.08, 247.64], ["M9", 181.08, 251.64],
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
reason = "test_mode is high only in the test session, which the scan shift simulation of the final netlist covers"

[[allow]]
what = "constant_output"
names = ["axi_awburst", "axi_awcache", "axi_awlock", "axi_awprot", "axi_awqos", "axi_awsize", "axi_wstrb"]
reason = "fixed burst attributes and full strobes, as the interface specifies for every write"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "axi_bid"]
reason = "the slave decodes word addresses, treats NONSEQ and SEQ alike and ignores burst and protection; responses are counted per burst, whatever their ID"
