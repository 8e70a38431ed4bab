# Multicast credit scheduler, top level
include = "signoff/mcs_top.limits.toml"
design = "designs/mcs_top.json"

[files]
synth = "build/mcs_top/synth.v"
def = "build/mcs_top/final.def"
gds = "build/mcs_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_top_shift.sdc"]

# Hardened partitions, with the views and the sign-off runs of their own levels
[[macro]]
name = "mcs_slice"
lef = "build/mcs_slice/views/mcs_slice.lef"
gds = "build/mcs_slice/final.gds"
report = "build/signoff_runs/mcs_slice/report.json"
lib = { slow = "build/mcs_slice/views/mcs_slice_slow.lib", typical = "build/mcs_slice/views/mcs_slice_typical.lib", fast = "build/mcs_slice/views/mcs_slice_fast.lib" }

[[macro]]
name = "mcs_collector"
lef = "build/mcs_collector/views/mcs_collector.lef"
gds = "build/mcs_collector/final.gds"
report = "build/signoff_runs/mcs_collector/report.json"
lib = { slow = "build/mcs_collector/views/mcs_collector_slow.lib", typical = "build/mcs_collector/views/mcs_collector_typical.lib", fast = "build/mcs_collector/views/mcs_collector_fast.lib" }

# SRAM macros inside the slices
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Netlist structure
[[allow]]
what = "constant_output"
names = ["copy_queue[0]", "copy_queue[1]", "copy_queue[7]", "copy_queue[8]", "copy_queue[9]", "copy_queue[15]",
         "copy_queue[16]", "copy_queue[17]", "copy_queue[23]", "copy_queue[24]", "copy_queue[25]", "copy_queue[31]"]
reason = "each lane's queue ID carries its own slice number in bits 1:0, and a local index below QUEUES (24) leaves bit 7 at 0"

# Scan
[[inserted]]
hold = { scan_en = 0, "mcs_slice/scan_in" = 0, "mcs_collector/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; a partition's scan input then follows the top's own flops of its chain, and with scan_en at 0 the partition reads it nowhere"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg"]
reason = "ring request into the core, two flops in u_registers.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_reg", "u_ring_node.address_reg", "u_ring_node.data_reg"]
reason = "held in ring flops while the request is up, and sampled by the core only once the synchronized request shows"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge", "u_registers.core_ready"]
reason = "acknowledge and core ready into the ring node, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_bad_address"]
reason = "held in core flops while acknowledge is up, and sampled by the ring node only once the synchronized acknowledge shows"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the second synchronizer stage takes its scan input, so the reset pins reach no chain; shift starts with both resets released"

# Power and IR drop
# The block is fed on M9 at a 40 um grid of feed points, on every other VDD
# and VSS strap (2 um straps, VDD centred at 11.08 + 10k um, VSS at
# 7.08 + 10k), up to the core's edge. Renew them when the die or the grid
# changes with the lines that scripts/check_floorplan.py prints (check
# landings).
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M9", 11.080, 21.080], ["M9", 11.080, 61.080], ["M9", 11.080, 101.080], ["M9", 11.080, 141.080],
  ["M9", 11.080, 181.080], ["M9", 51.080, 21.080], ["M9", 51.080, 61.080], ["M9", 51.080, 101.080],
  ["M9", 51.080, 141.080], ["M9", 51.080, 181.080], ["M9", 91.080, 21.080], ["M9", 91.080, 61.080],
  ["M9", 91.080, 101.080], ["M9", 91.080, 141.080], ["M9", 91.080, 181.080], ["M9", 131.080, 21.080],
  ["M9", 131.080, 61.080], ["M9", 131.080, 101.080], ["M9", 131.080, 141.080], ["M9", 131.080, 181.080],
  ["M9", 171.080, 21.080], ["M9", 171.080, 61.080], ["M9", 171.080, 101.080], ["M9", 171.080, 141.080],
  ["M9", 171.080, 181.080], ["M9", 211.080, 21.080], ["M9", 211.080, 61.080], ["M9", 211.080, 101.080],
  ["M9", 211.080, 141.080], ["M9", 211.080, 181.080], ["M9", 251.080, 21.080], ["M9", 251.080, 61.080],
  ["M9", 251.080, 101.080], ["M9", 251.080, 141.080], ["M9", 251.080, 181.080], ["M9", 291.080, 21.080],
  ["M9", 291.080, 61.080], ["M9", 291.080, 101.080], ["M9", 291.080, 141.080], ["M9", 291.080, 181.080],
  ["M9", 331.080, 21.080], ["M9", 331.080, 61.080], ["M9", 331.080, 101.080], ["M9", 331.080, 141.080],
  ["M9", 331.080, 181.080], ["M9", 371.080, 21.080], ["M9", 371.080, 61.080], ["M9", 371.080, 101.080],
  ["M9", 371.080, 141.080], ["M9", 371.080, 181.080],
]
sources.VSS = [
  ["M9", 26.080, 41.080], ["M9", 26.080, 81.080], ["M9", 26.080, 121.080], ["M9", 26.080, 161.080],
  ["M9", 66.080, 41.080], ["M9", 66.080, 81.080], ["M9", 66.080, 121.080], ["M9", 66.080, 161.080],
  ["M9", 106.080, 41.080], ["M9", 106.080, 81.080], ["M9", 106.080, 121.080], ["M9", 106.080, 161.080],
  ["M9", 146.080, 41.080], ["M9", 146.080, 81.080], ["M9", 146.080, 121.080], ["M9", 146.080, 161.080],
  ["M9", 186.080, 41.080], ["M9", 186.080, 81.080], ["M9", 186.080, 121.080], ["M9", 186.080, 161.080],
  ["M9", 226.080, 41.080], ["M9", 226.080, 81.080], ["M9", 226.080, 121.080], ["M9", 226.080, 161.080],
  ["M9", 266.080, 41.080], ["M9", 266.080, 81.080], ["M9", 266.080, 121.080], ["M9", 266.080, 161.080],
  ["M9", 306.080, 41.080], ["M9", 306.080, 81.080], ["M9", 306.080, 121.080], ["M9", 306.080, 161.080],
  ["M9", 346.080, 41.080], ["M9", 346.080, 81.080], ["M9", 346.080, 121.080], ["M9", 346.080, 161.080],
]
