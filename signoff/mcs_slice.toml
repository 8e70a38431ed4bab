# Multicast credit scheduler, slice partition
include = "signoff/mcs_slice.limits.toml"
design = "designs/mcs_slice.json"

[files]
synth = "build/mcs_slice/synth.v"
def = "build/mcs_slice/final.def"
gds = "build/mcs_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mcs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_slice_shift.sdc"]

# Port budgets
# Every port is registered at the top, which keeps 667 ps (60% of the period)
# for its flop and the wire across the channel, so the partition has 444 ps on
# its side. Inputs change no sooner than the top's fastest clock to output.
[[timing.port]]
name = ["*"]
input_ns = [0.025, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM macros
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power and IR drop
[power]
workload = "test=workload,seed=1"
