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
# Every port is registered at the top, which keeps 667 ps (60% of the period)
# for its flop and the wire across the channel, so the partition has 444 ps on
# its side. Inputs change no sooner than the top's fastest clock to output.
[[timing.port]]
name = ["*"]
input_ns = [0.025, 0.667]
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
  ["M6", 14.016, 1.977], ["M6", 14.016, 7.377], ["M6", 14.016, 12.777], ["M6", 14.016, 18.177],
  ["M6", 21.016, 1.977], ["M6", 21.016, 7.377], ["M6", 21.016, 12.777], ["M6", 21.016, 18.177],
  ["M6", 38.016, 1.977], ["M6", 38.016, 7.377], ["M6", 38.016, 12.777], ["M6", 38.016, 18.177],
  ["M6", 45.016, 1.977], ["M6", 45.016, 7.377], ["M6", 45.016, 12.777], ["M6", 45.016, 18.177],
  ["M6", 62.016, 1.977], ["M6", 62.016, 7.377], ["M6", 62.016, 12.777], ["M6", 62.016, 18.177],
  ["M6", 69.016, 1.977], ["M6", 69.016, 7.377], ["M6", 69.016, 12.777], ["M6", 69.016, 18.177],
  ["M6", 86.016, 1.977], ["M6", 86.016, 7.377], ["M6", 86.016, 12.777], ["M6", 86.016, 18.177],
  ["M6", 93.016, 1.977], ["M6", 93.016, 7.377], ["M6", 93.016, 12.777], ["M6", 93.016, 18.177],
  ["M6", 110.016, 1.977], ["M6", 110.016, 7.377], ["M6", 110.016, 12.777], ["M6", 110.016, 18.177],
  ["M6", 117.016, 1.977], ["M6", 117.016, 7.377], ["M6", 117.016, 12.777], ["M6", 117.016, 18.177],
  ["M6", 134.016, 1.977], ["M6", 134.016, 7.377], ["M6", 134.016, 12.777], ["M6", 134.016, 18.177],
  ["M6", 141.016, 1.977], ["M6", 141.016, 7.377], ["M6", 141.016, 12.777], ["M6", 141.016, 18.177],
  ["M6", 158.016, 1.977], ["M6", 158.016, 7.377], ["M6", 158.016, 12.777], ["M6", 158.016, 18.177],
  ["M6", 165.016, 1.977], ["M6", 165.016, 7.377], ["M6", 165.016, 12.777], ["M6", 165.016, 18.177],
  ["M6", 182.016, 1.977], ["M6", 182.016, 7.377], ["M6", 182.016, 12.777], ["M6", 182.016, 18.177],
  ["M6", 189.016, 1.977], ["M6", 189.016, 7.377], ["M6", 189.016, 12.777], ["M6", 189.016, 18.177],
  ["M6", 206.016, 1.977], ["M6", 206.016, 7.377], ["M6", 206.016, 12.777], ["M6", 206.016, 18.177],
  ["M6", 213.016, 1.977], ["M6", 213.016, 7.377], ["M6", 213.016, 12.777], ["M6", 213.016, 18.177],
  ["M6", 230.016, 1.977], ["M6", 230.016, 7.377], ["M6", 230.016, 12.777], ["M6", 230.016, 18.177],
  ["M6", 237.016, 1.977], ["M6", 237.016, 7.377], ["M6", 237.016, 12.777], ["M6", 237.016, 18.177],
  ["M6", 254.016, 1.977], ["M6", 254.016, 7.377], ["M6", 254.016, 12.777], ["M6", 254.016, 18.177],
  ["M6", 261.016, 1.977], ["M6", 261.016, 7.377], ["M6", 261.016, 12.777], ["M6", 261.016, 18.177],
  ["M6", 278.016, 1.977], ["M6", 278.016, 7.377], ["M6", 278.016, 12.777], ["M6", 278.016, 18.177],
  ["M6", 285.016, 1.977], ["M6", 285.016, 7.377], ["M6", 285.016, 12.777], ["M6", 285.016, 18.177],
  ["M6", 302.016, 1.977], ["M6", 302.016, 7.377], ["M6", 302.016, 12.777], ["M6", 302.016, 18.177],
  ["M6", 309.016, 1.977], ["M6", 309.016, 7.377], ["M6", 309.016, 12.777], ["M6", 309.016, 18.177],
  ["M6", 326.016, 1.977], ["M6", 326.016, 7.377], ["M6", 326.016, 12.777], ["M6", 326.016, 18.177],
  ["M6", 333.016, 1.977], ["M6", 333.016, 7.377], ["M6", 333.016, 12.777], ["M6", 333.016, 18.177],
]
sources.VSS = [
  ["M6", 15.040, 1.593], ["M6", 15.040, 6.993], ["M6", 15.040, 12.393], ["M6", 15.040, 17.793],
  ["M6", 22.040, 1.593], ["M6", 22.040, 6.993], ["M6", 22.040, 12.393], ["M6", 22.040, 17.793],
  ["M6", 39.040, 1.593], ["M6", 39.040, 6.993], ["M6", 39.040, 12.393], ["M6", 39.040, 17.793],
  ["M6", 46.040, 1.593], ["M6", 46.040, 6.993], ["M6", 46.040, 12.393], ["M6", 46.040, 17.793],
  ["M6", 63.040, 1.593], ["M6", 63.040, 6.993], ["M6", 63.040, 12.393], ["M6", 63.040, 17.793],
  ["M6", 70.040, 1.593], ["M6", 70.040, 6.993], ["M6", 70.040, 12.393], ["M6", 70.040, 17.793],
  ["M6", 87.040, 1.593], ["M6", 87.040, 6.993], ["M6", 87.040, 12.393], ["M6", 87.040, 17.793],
  ["M6", 94.040, 1.593], ["M6", 94.040, 6.993], ["M6", 94.040, 12.393], ["M6", 94.040, 17.793],
  ["M6", 111.040, 1.593], ["M6", 111.040, 6.993], ["M6", 111.040, 12.393], ["M6", 111.040, 17.793],
  ["M6", 118.040, 1.593], ["M6", 118.040, 6.993], ["M6", 118.040, 12.393], ["M6", 118.040, 17.793],
  ["M6", 135.040, 1.593], ["M6", 135.040, 6.993], ["M6", 135.040, 12.393], ["M6", 135.040, 17.793],
  ["M6", 142.040, 1.593], ["M6", 142.040, 6.993], ["M6", 142.040, 12.393], ["M6", 142.040, 17.793],
  ["M6", 159.040, 1.593], ["M6", 159.040, 6.993], ["M6", 159.040, 12.393], ["M6", 159.040, 17.793],
  ["M6", 166.040, 1.593], ["M6", 166.040, 6.993], ["M6", 166.040, 12.393], ["M6", 166.040, 17.793],
  ["M6", 183.040, 1.593], ["M6", 183.040, 6.993], ["M6", 183.040, 12.393], ["M6", 183.040, 17.793],
  ["M6", 190.040, 1.593], ["M6", 190.040, 6.993], ["M6", 190.040, 12.393], ["M6", 190.040, 17.793],
  ["M6", 207.040, 1.593], ["M6", 207.040, 6.993], ["M6", 207.040, 12.393], ["M6", 207.040, 17.793],
  ["M6", 214.040, 1.593], ["M6", 214.040, 6.993], ["M6", 214.040, 12.393], ["M6", 214.040, 17.793],
  ["M6", 231.040, 1.593], ["M6", 231.040, 6.993], ["M6", 231.040, 12.393], ["M6", 231.040, 17.793],
  ["M6", 238.040, 1.593], ["M6", 238.040, 6.993], ["M6", 238.040, 12.393], ["M6", 238.040, 17.793],
  ["M6", 255.040, 1.593], ["M6", 255.040, 6.993], ["M6", 255.040, 12.393], ["M6", 255.040, 17.793],
  ["M6", 262.040, 1.593], ["M6", 262.040, 6.993], ["M6", 262.040, 12.393], ["M6", 262.040, 17.793],
  ["M6", 279.040, 1.593], ["M6", 279.040, 6.993], ["M6", 279.040, 12.393], ["M6", 279.040, 17.793],
  ["M6", 286.040, 1.593], ["M6", 286.040, 6.993], ["M6", 286.040, 12.393], ["M6", 286.040, 17.793],
  ["M6", 303.040, 1.593], ["M6", 303.040, 6.993], ["M6", 303.040, 12.393], ["M6", 303.040, 17.793],
  ["M6", 310.040, 1.593], ["M6", 310.040, 6.993], ["M6", 310.040, 12.393], ["M6", 310.040, 17.793],
  ["M6", 327.040, 1.593], ["M6", 327.040, 6.993], ["M6", 327.040, 12.393], ["M6", 327.040, 17.793],
  ["M6", 334.040, 1.593], ["M6", 334.040, 6.993], ["M6", 334.040, 12.393], ["M6", 334.040, 17.793],
]
