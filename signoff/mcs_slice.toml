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
# The partition is fed where the top's M7 straps cross its M6 supply pins: two
# VDD and VSS pairs in each gap between the reserved M7 bands, as they land on
# slice 0 in the current top floorplan.
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M6", 14.880, 1.977], ["M6", 14.880, 7.377], ["M6", 14.880, 12.777], ["M6", 14.880, 18.177],
  ["M6", 14.880, 23.577], ["M6", 14.880, 28.977], ["M6", 14.880, 34.377], ["M6", 14.880, 39.777],
  ["M6", 14.880, 45.177], ["M6", 14.880, 50.577], ["M6", 14.880, 55.977], ["M6", 14.880, 61.377],
  ["M6", 14.880, 66.777], ["M6", 14.880, 72.177], ["M6", 14.880, 77.577], ["M6", 14.880, 82.977],
  ["M6", 14.880, 88.377], ["M6", 14.880, 93.777], ["M6", 14.880, 99.177], ["M6", 14.880, 104.577],
  ["M6", 14.880, 109.977], ["M6", 14.880, 115.377], ["M6", 14.880, 120.777], ["M6", 14.880, 126.177],
  ["M6", 14.880, 131.577], ["M6", 21.880, 1.977], ["M6", 21.880, 7.377], ["M6", 21.880, 12.777],
  ["M6", 21.880, 18.177], ["M6", 21.880, 23.577], ["M6", 21.880, 28.977], ["M6", 21.880, 34.377],
  ["M6", 21.880, 39.777], ["M6", 21.880, 45.177], ["M6", 21.880, 50.577], ["M6", 21.880, 55.977],
  ["M6", 21.880, 61.377], ["M6", 21.880, 66.777], ["M6", 21.880, 72.177], ["M6", 21.880, 77.577],
  ["M6", 21.880, 82.977], ["M6", 21.880, 88.377], ["M6", 21.880, 93.777], ["M6", 21.880, 99.177],
  ["M6", 21.880, 104.577], ["M6", 21.880, 109.977], ["M6", 21.880, 115.377], ["M6", 21.880, 120.777],
  ["M6", 21.880, 126.177], ["M6", 21.880, 131.577], ["M6", 38.880, 1.977], ["M6", 38.880, 7.377],
  ["M6", 38.880, 12.777], ["M6", 38.880, 18.177], ["M6", 38.880, 23.577], ["M6", 38.880, 28.977],
  ["M6", 38.880, 34.377], ["M6", 38.880, 39.777], ["M6", 38.880, 45.177], ["M6", 38.880, 50.577],
  ["M6", 38.880, 55.977], ["M6", 38.880, 61.377], ["M6", 38.880, 66.777], ["M6", 38.880, 72.177],
  ["M6", 38.880, 77.577], ["M6", 38.880, 82.977], ["M6", 38.880, 88.377], ["M6", 38.880, 93.777],
  ["M6", 38.880, 99.177], ["M6", 38.880, 104.577], ["M6", 38.880, 109.977], ["M6", 38.880, 115.377],
  ["M6", 38.880, 120.777], ["M6", 38.880, 126.177], ["M6", 38.880, 131.577], ["M6", 45.880, 1.977],
  ["M6", 45.880, 7.377], ["M6", 45.880, 12.777], ["M6", 45.880, 18.177], ["M6", 45.880, 23.577],
  ["M6", 45.880, 28.977], ["M6", 45.880, 34.377], ["M6", 45.880, 39.777], ["M6", 45.880, 45.177],
  ["M6", 45.880, 50.577], ["M6", 45.880, 55.977], ["M6", 45.880, 61.377], ["M6", 45.880, 66.777],
  ["M6", 45.880, 72.177], ["M6", 45.880, 77.577], ["M6", 45.880, 82.977], ["M6", 45.880, 88.377],
  ["M6", 45.880, 93.777], ["M6", 45.880, 99.177], ["M6", 45.880, 104.577], ["M6", 45.880, 109.977],
  ["M6", 45.880, 115.377], ["M6", 45.880, 120.777], ["M6", 45.880, 126.177], ["M6", 45.880, 131.577],
  ["M6", 62.880, 1.977], ["M6", 62.880, 7.377], ["M6", 62.880, 12.777], ["M6", 62.880, 18.177],
  ["M6", 62.880, 23.577], ["M6", 62.880, 28.977], ["M6", 62.880, 34.377], ["M6", 62.880, 39.777],
  ["M6", 62.880, 45.177], ["M6", 62.880, 50.577], ["M6", 62.880, 55.977], ["M6", 62.880, 61.377],
  ["M6", 62.880, 66.777], ["M6", 62.880, 72.177], ["M6", 62.880, 77.577], ["M6", 62.880, 82.977],
  ["M6", 62.880, 88.377], ["M6", 62.880, 93.777], ["M6", 62.880, 99.177], ["M6", 62.880, 104.577],
  ["M6", 62.880, 109.977], ["M6", 62.880, 115.377], ["M6", 62.880, 120.777], ["M6", 62.880, 126.177],
  ["M6", 62.880, 131.577], ["M6", 69.880, 1.977], ["M6", 69.880, 7.377], ["M6", 69.880, 12.777],
  ["M6", 69.880, 18.177], ["M6", 69.880, 23.577], ["M6", 69.880, 28.977], ["M6", 69.880, 34.377],
  ["M6", 69.880, 39.777], ["M6", 69.880, 45.177], ["M6", 69.880, 50.577], ["M6", 69.880, 55.977],
  ["M6", 69.880, 61.377], ["M6", 69.880, 66.777], ["M6", 69.880, 72.177], ["M6", 69.880, 77.577],
  ["M6", 69.880, 82.977], ["M6", 69.880, 88.377], ["M6", 69.880, 93.777], ["M6", 69.880, 99.177],
  ["M6", 69.880, 104.577], ["M6", 69.880, 109.977], ["M6", 69.880, 115.377], ["M6", 69.880, 120.777],
  ["M6", 69.880, 126.177], ["M6", 69.880, 131.577],
]
sources.VSS = [
  ["M6", 15.904, 1.593], ["M6", 15.904, 6.993], ["M6", 15.904, 12.393], ["M6", 15.904, 17.793],
  ["M6", 15.904, 23.193], ["M6", 15.904, 28.593], ["M6", 15.904, 33.993], ["M6", 15.904, 39.393],
  ["M6", 15.904, 44.793], ["M6", 15.904, 50.193], ["M6", 15.904, 55.593], ["M6", 15.904, 60.993],
  ["M6", 15.904, 66.393], ["M6", 15.904, 71.793], ["M6", 15.904, 77.193], ["M6", 15.904, 82.593],
  ["M6", 15.904, 87.993], ["M6", 15.904, 93.393], ["M6", 15.904, 98.793], ["M6", 15.904, 104.193],
  ["M6", 15.904, 109.593], ["M6", 15.904, 114.993], ["M6", 15.904, 120.393], ["M6", 15.904, 125.793],
  ["M6", 15.904, 131.193], ["M6", 22.904, 1.593], ["M6", 22.904, 6.993], ["M6", 22.904, 12.393],
  ["M6", 22.904, 17.793], ["M6", 22.904, 23.193], ["M6", 22.904, 28.593], ["M6", 22.904, 33.993],
  ["M6", 22.904, 39.393], ["M6", 22.904, 44.793], ["M6", 22.904, 50.193], ["M6", 22.904, 55.593],
  ["M6", 22.904, 60.993], ["M6", 22.904, 66.393], ["M6", 22.904, 71.793], ["M6", 22.904, 77.193],
  ["M6", 22.904, 82.593], ["M6", 22.904, 87.993], ["M6", 22.904, 93.393], ["M6", 22.904, 98.793],
  ["M6", 22.904, 104.193], ["M6", 22.904, 109.593], ["M6", 22.904, 114.993], ["M6", 22.904, 120.393],
  ["M6", 22.904, 125.793], ["M6", 22.904, 131.193], ["M6", 39.904, 1.593], ["M6", 39.904, 6.993],
  ["M6", 39.904, 12.393], ["M6", 39.904, 17.793], ["M6", 39.904, 23.193], ["M6", 39.904, 28.593],
  ["M6", 39.904, 33.993], ["M6", 39.904, 39.393], ["M6", 39.904, 44.793], ["M6", 39.904, 50.193],
  ["M6", 39.904, 55.593], ["M6", 39.904, 60.993], ["M6", 39.904, 66.393], ["M6", 39.904, 71.793],
  ["M6", 39.904, 77.193], ["M6", 39.904, 82.593], ["M6", 39.904, 87.993], ["M6", 39.904, 93.393],
  ["M6", 39.904, 98.793], ["M6", 39.904, 104.193], ["M6", 39.904, 109.593], ["M6", 39.904, 114.993],
  ["M6", 39.904, 120.393], ["M6", 39.904, 125.793], ["M6", 39.904, 131.193], ["M6", 46.904, 1.593],
  ["M6", 46.904, 6.993], ["M6", 46.904, 12.393], ["M6", 46.904, 17.793], ["M6", 46.904, 23.193],
  ["M6", 46.904, 28.593], ["M6", 46.904, 33.993], ["M6", 46.904, 39.393], ["M6", 46.904, 44.793],
  ["M6", 46.904, 50.193], ["M6", 46.904, 55.593], ["M6", 46.904, 60.993], ["M6", 46.904, 66.393],
  ["M6", 46.904, 71.793], ["M6", 46.904, 77.193], ["M6", 46.904, 82.593], ["M6", 46.904, 87.993],
  ["M6", 46.904, 93.393], ["M6", 46.904, 98.793], ["M6", 46.904, 104.193], ["M6", 46.904, 109.593],
  ["M6", 46.904, 114.993], ["M6", 46.904, 120.393], ["M6", 46.904, 125.793], ["M6", 46.904, 131.193],
  ["M6", 63.904, 1.593], ["M6", 63.904, 6.993], ["M6", 63.904, 12.393], ["M6", 63.904, 17.793],
  ["M6", 63.904, 23.193], ["M6", 63.904, 28.593], ["M6", 63.904, 33.993], ["M6", 63.904, 39.393],
  ["M6", 63.904, 44.793], ["M6", 63.904, 50.193], ["M6", 63.904, 55.593], ["M6", 63.904, 60.993],
  ["M6", 63.904, 66.393], ["M6", 63.904, 71.793], ["M6", 63.904, 77.193], ["M6", 63.904, 82.593],
  ["M6", 63.904, 87.993], ["M6", 63.904, 93.393], ["M6", 63.904, 98.793], ["M6", 63.904, 104.193],
  ["M6", 63.904, 109.593], ["M6", 63.904, 114.993], ["M6", 63.904, 120.393], ["M6", 63.904, 125.793],
  ["M6", 63.904, 131.193], ["M6", 70.904, 1.593], ["M6", 70.904, 6.993], ["M6", 70.904, 12.393],
  ["M6", 70.904, 17.793], ["M6", 70.904, 23.193], ["M6", 70.904, 28.593], ["M6", 70.904, 33.993],
  ["M6", 70.904, 39.393], ["M6", 70.904, 44.793], ["M6", 70.904, 50.193], ["M6", 70.904, 55.593],
  ["M6", 70.904, 60.993], ["M6", 70.904, 66.393], ["M6", 70.904, 71.793], ["M6", 70.904, 77.193],
  ["M6", 70.904, 82.593], ["M6", 70.904, 87.993], ["M6", 70.904, 93.393], ["M6", 70.904, 98.793],
  ["M6", 70.904, 104.193], ["M6", 70.904, 109.593], ["M6", 70.904, 114.993], ["M6", 70.904, 120.393],
  ["M6", 70.904, 125.793], ["M6", 70.904, 131.193],
]
