# Multicast credit scheduler, credit collector partition
include = "signoff/mcs_collector.limits.toml"
design = "designs/mcs_collector.json"

[files]
synth = "build/mcs_collector/synth.v"
def = "build/mcs_collector/final.def"
gds = "build/mcs_collector/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mcs_collector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcs_collector_shift.sdc"]

# Port budgets
# Every port is registered at the top. An input comes from a top flop by the
# pin, whose clock to output and channel wire fit in 334 ps (30% of the
# period), and an output is captured by a top flop by the pin, which takes
# 667 ps (60%). Inputs change no sooner than the top's fastest clock to output.
[[timing.port]]
name = ["*"]
input_ns = [0.025, 0.334]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM macros of the slices, which the bench holds around the collector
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
# The partition is fed where the top's M7 straps cross its M6 supply pins: two
# VDD and VSS pairs in each gap between the reserved M7 bands, as they land on
# the collector in the current top floorplan.
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M6", 14.880, 1.977], ["M6", 14.880, 7.377], ["M6", 14.880, 12.777], ["M6", 14.880, 18.177],
  ["M6", 21.880, 1.977], ["M6", 21.880, 7.377], ["M6", 21.880, 12.777], ["M6", 21.880, 18.177],
  ["M6", 38.880, 1.977], ["M6", 38.880, 7.377], ["M6", 38.880, 12.777], ["M6", 38.880, 18.177],
  ["M6", 45.880, 1.977], ["M6", 45.880, 7.377], ["M6", 45.880, 12.777], ["M6", 45.880, 18.177],
  ["M6", 62.880, 1.977], ["M6", 62.880, 7.377], ["M6", 62.880, 12.777], ["M6", 62.880, 18.177],
  ["M6", 69.880, 1.977], ["M6", 69.880, 7.377], ["M6", 69.880, 12.777], ["M6", 69.880, 18.177],
  ["M6", 86.880, 1.977], ["M6", 86.880, 7.377], ["M6", 86.880, 12.777], ["M6", 86.880, 18.177],
  ["M6", 93.880, 1.977], ["M6", 93.880, 7.377], ["M6", 93.880, 12.777], ["M6", 93.880, 18.177],
  ["M6", 110.880, 1.977], ["M6", 110.880, 7.377], ["M6", 110.880, 12.777], ["M6", 110.880, 18.177],
  ["M6", 117.880, 1.977], ["M6", 117.880, 7.377], ["M6", 117.880, 12.777], ["M6", 117.880, 18.177],
  ["M6", 134.880, 1.977], ["M6", 134.880, 7.377], ["M6", 134.880, 12.777], ["M6", 134.880, 18.177],
  ["M6", 141.880, 1.977], ["M6", 141.880, 7.377], ["M6", 141.880, 12.777], ["M6", 141.880, 18.177],
  ["M6", 158.880, 1.977], ["M6", 158.880, 7.377], ["M6", 158.880, 12.777], ["M6", 158.880, 18.177],
  ["M6", 165.880, 1.977], ["M6", 165.880, 7.377], ["M6", 165.880, 12.777], ["M6", 165.880, 18.177],
  ["M6", 182.880, 1.977], ["M6", 182.880, 7.377], ["M6", 182.880, 12.777], ["M6", 182.880, 18.177],
  ["M6", 189.880, 1.977], ["M6", 189.880, 7.377], ["M6", 189.880, 12.777], ["M6", 189.880, 18.177],
  ["M6", 206.880, 1.977], ["M6", 206.880, 7.377], ["M6", 206.880, 12.777], ["M6", 206.880, 18.177],
  ["M6", 213.880, 1.977], ["M6", 213.880, 7.377], ["M6", 213.880, 12.777], ["M6", 213.880, 18.177],
  ["M6", 230.880, 1.977], ["M6", 230.880, 7.377], ["M6", 230.880, 12.777], ["M6", 230.880, 18.177],
  ["M6", 237.880, 1.977], ["M6", 237.880, 7.377], ["M6", 237.880, 12.777], ["M6", 237.880, 18.177],
  ["M6", 254.880, 1.977], ["M6", 254.880, 7.377], ["M6", 254.880, 12.777], ["M6", 254.880, 18.177],
  ["M6", 261.880, 1.977], ["M6", 261.880, 7.377], ["M6", 261.880, 12.777], ["M6", 261.880, 18.177],
  ["M6", 278.880, 1.977], ["M6", 278.880, 7.377], ["M6", 278.880, 12.777], ["M6", 278.880, 18.177],
  ["M6", 285.880, 1.977], ["M6", 285.880, 7.377], ["M6", 285.880, 12.777], ["M6", 285.880, 18.177],
  ["M6", 302.880, 1.977], ["M6", 302.880, 7.377], ["M6", 302.880, 12.777], ["M6", 302.880, 18.177],
  ["M6", 309.880, 1.977], ["M6", 309.880, 7.377], ["M6", 309.880, 12.777], ["M6", 309.880, 18.177],
  ["M6", 326.880, 1.977], ["M6", 326.880, 7.377], ["M6", 326.880, 12.777], ["M6", 326.880, 18.177],
  ["M6", 333.880, 1.977], ["M6", 333.880, 7.377], ["M6", 333.880, 12.777], ["M6", 333.880, 18.177],
  ["M6", 350.880, 1.977], ["M6", 350.880, 7.377], ["M6", 350.880, 12.777], ["M6", 350.880, 18.177],
]
sources.VSS = [
  ["M6", 15.904, 1.593], ["M6", 15.904, 6.993], ["M6", 15.904, 12.393], ["M6", 15.904, 17.793],
  ["M6", 22.904, 1.593], ["M6", 22.904, 6.993], ["M6", 22.904, 12.393], ["M6", 22.904, 17.793],
  ["M6", 39.904, 1.593], ["M6", 39.904, 6.993], ["M6", 39.904, 12.393], ["M6", 39.904, 17.793],
  ["M6", 46.904, 1.593], ["M6", 46.904, 6.993], ["M6", 46.904, 12.393], ["M6", 46.904, 17.793],
  ["M6", 63.904, 1.593], ["M6", 63.904, 6.993], ["M6", 63.904, 12.393], ["M6", 63.904, 17.793],
  ["M6", 70.904, 1.593], ["M6", 70.904, 6.993], ["M6", 70.904, 12.393], ["M6", 70.904, 17.793],
  ["M6", 87.904, 1.593], ["M6", 87.904, 6.993], ["M6", 87.904, 12.393], ["M6", 87.904, 17.793],
  ["M6", 94.904, 1.593], ["M6", 94.904, 6.993], ["M6", 94.904, 12.393], ["M6", 94.904, 17.793],
  ["M6", 111.904, 1.593], ["M6", 111.904, 6.993], ["M6", 111.904, 12.393], ["M6", 111.904, 17.793],
  ["M6", 118.904, 1.593], ["M6", 118.904, 6.993], ["M6", 118.904, 12.393], ["M6", 118.904, 17.793],
  ["M6", 135.904, 1.593], ["M6", 135.904, 6.993], ["M6", 135.904, 12.393], ["M6", 135.904, 17.793],
  ["M6", 142.904, 1.593], ["M6", 142.904, 6.993], ["M6", 142.904, 12.393], ["M6", 142.904, 17.793],
  ["M6", 159.904, 1.593], ["M6", 159.904, 6.993], ["M6", 159.904, 12.393], ["M6", 159.904, 17.793],
  ["M6", 166.904, 1.593], ["M6", 166.904, 6.993], ["M6", 166.904, 12.393], ["M6", 166.904, 17.793],
  ["M6", 183.904, 1.593], ["M6", 183.904, 6.993], ["M6", 183.904, 12.393], ["M6", 183.904, 17.793],
  ["M6", 190.904, 1.593], ["M6", 190.904, 6.993], ["M6", 190.904, 12.393], ["M6", 190.904, 17.793],
  ["M6", 207.904, 1.593], ["M6", 207.904, 6.993], ["M6", 207.904, 12.393], ["M6", 207.904, 17.793],
  ["M6", 214.904, 1.593], ["M6", 214.904, 6.993], ["M6", 214.904, 12.393], ["M6", 214.904, 17.793],
  ["M6", 231.904, 1.593], ["M6", 231.904, 6.993], ["M6", 231.904, 12.393], ["M6", 231.904, 17.793],
  ["M6", 238.904, 1.593], ["M6", 238.904, 6.993], ["M6", 238.904, 12.393], ["M6", 238.904, 17.793],
  ["M6", 255.904, 1.593], ["M6", 255.904, 6.993], ["M6", 255.904, 12.393], ["M6", 255.904, 17.793],
  ["M6", 262.904, 1.593], ["M6", 262.904, 6.993], ["M6", 262.904, 12.393], ["M6", 262.904, 17.793],
  ["M6", 279.904, 1.593], ["M6", 279.904, 6.993], ["M6", 279.904, 12.393], ["M6", 279.904, 17.793],
  ["M6", 286.904, 1.593], ["M6", 286.904, 6.993], ["M6", 286.904, 12.393], ["M6", 286.904, 17.793],
  ["M6", 303.904, 1.593], ["M6", 303.904, 6.993], ["M6", 303.904, 12.393], ["M6", 303.904, 17.793],
  ["M6", 310.904, 1.593], ["M6", 310.904, 6.993], ["M6", 310.904, 12.393], ["M6", 310.904, 17.793],
  ["M6", 327.904, 1.593], ["M6", 327.904, 6.993], ["M6", 327.904, 12.393], ["M6", 327.904, 17.793],
  ["M6", 334.904, 1.593], ["M6", 334.904, 6.993], ["M6", 334.904, 12.393], ["M6", 334.904, 17.793],
]
