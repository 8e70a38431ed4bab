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
# The partition is fed where the top's M7 straps cross its M6 supply pins: two
# VDD and VSS pairs in each gap between the reserved M7 bands, as they land on
# slice 0 in the current top floorplan.
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M6", 14.016, 1.977], ["M6", 14.016, 7.377], ["M6", 14.016, 12.777], ["M6", 14.016, 18.177],
  ["M6", 14.016, 23.577], ["M6", 14.016, 28.977], ["M6", 14.016, 34.377], ["M6", 14.016, 39.777],
  ["M6", 14.016, 45.177], ["M6", 14.016, 50.577], ["M6", 14.016, 55.977], ["M6", 14.016, 61.377],
  ["M6", 14.016, 66.777], ["M6", 14.016, 72.177], ["M6", 14.016, 77.577], ["M6", 14.016, 82.977],
  ["M6", 14.016, 88.377], ["M6", 14.016, 93.777], ["M6", 14.016, 99.177], ["M6", 14.016, 104.577],
  ["M6", 14.016, 109.977], ["M6", 14.016, 115.377], ["M6", 14.016, 120.777], ["M6", 14.016, 126.177],
  ["M6", 14.016, 131.577], ["M6", 21.016, 1.977], ["M6", 21.016, 7.377], ["M6", 21.016, 12.777],
  ["M6", 21.016, 18.177], ["M6", 21.016, 23.577], ["M6", 21.016, 28.977], ["M6", 21.016, 34.377],
  ["M6", 21.016, 39.777], ["M6", 21.016, 45.177], ["M6", 21.016, 50.577], ["M6", 21.016, 55.977],
  ["M6", 21.016, 61.377], ["M6", 21.016, 66.777], ["M6", 21.016, 72.177], ["M6", 21.016, 77.577],
  ["M6", 21.016, 82.977], ["M6", 21.016, 88.377], ["M6", 21.016, 93.777], ["M6", 21.016, 99.177],
  ["M6", 21.016, 104.577], ["M6", 21.016, 109.977], ["M6", 21.016, 115.377], ["M6", 21.016, 120.777],
  ["M6", 21.016, 126.177], ["M6", 21.016, 131.577], ["M6", 38.016, 1.977], ["M6", 38.016, 7.377],
  ["M6", 38.016, 12.777], ["M6", 38.016, 18.177], ["M6", 38.016, 23.577], ["M6", 38.016, 28.977],
  ["M6", 38.016, 34.377], ["M6", 38.016, 39.777], ["M6", 38.016, 45.177], ["M6", 38.016, 50.577],
  ["M6", 38.016, 55.977], ["M6", 38.016, 61.377], ["M6", 38.016, 66.777], ["M6", 38.016, 72.177],
  ["M6", 38.016, 77.577], ["M6", 38.016, 82.977], ["M6", 38.016, 88.377], ["M6", 38.016, 93.777],
  ["M6", 38.016, 99.177], ["M6", 38.016, 104.577], ["M6", 38.016, 109.977], ["M6", 38.016, 115.377],
  ["M6", 38.016, 120.777], ["M6", 38.016, 126.177], ["M6", 38.016, 131.577], ["M6", 45.016, 1.977],
  ["M6", 45.016, 7.377], ["M6", 45.016, 12.777], ["M6", 45.016, 18.177], ["M6", 45.016, 23.577],
  ["M6", 45.016, 28.977], ["M6", 45.016, 34.377], ["M6", 45.016, 39.777], ["M6", 45.016, 45.177],
  ["M6", 45.016, 50.577], ["M6", 45.016, 55.977], ["M6", 45.016, 61.377], ["M6", 45.016, 66.777],
  ["M6", 45.016, 72.177], ["M6", 45.016, 77.577], ["M6", 45.016, 82.977], ["M6", 45.016, 88.377],
  ["M6", 45.016, 93.777], ["M6", 45.016, 99.177], ["M6", 45.016, 104.577], ["M6", 45.016, 109.977],
  ["M6", 45.016, 115.377], ["M6", 45.016, 120.777], ["M6", 45.016, 126.177], ["M6", 45.016, 131.577],
  ["M6", 62.016, 1.977], ["M6", 62.016, 7.377], ["M6", 62.016, 12.777], ["M6", 62.016, 18.177],
  ["M6", 62.016, 23.577], ["M6", 62.016, 28.977], ["M6", 62.016, 34.377], ["M6", 62.016, 39.777],
  ["M6", 62.016, 45.177], ["M6", 62.016, 50.577], ["M6", 62.016, 55.977], ["M6", 62.016, 61.377],
  ["M6", 62.016, 66.777], ["M6", 62.016, 72.177], ["M6", 62.016, 77.577], ["M6", 62.016, 82.977],
  ["M6", 62.016, 88.377], ["M6", 62.016, 93.777], ["M6", 62.016, 99.177], ["M6", 62.016, 104.577],
  ["M6", 62.016, 109.977], ["M6", 62.016, 115.377], ["M6", 62.016, 120.777], ["M6", 62.016, 126.177],
  ["M6", 62.016, 131.577], ["M6", 69.016, 1.977], ["M6", 69.016, 7.377], ["M6", 69.016, 12.777],
  ["M6", 69.016, 18.177], ["M6", 69.016, 23.577], ["M6", 69.016, 28.977], ["M6", 69.016, 34.377],
  ["M6", 69.016, 39.777], ["M6", 69.016, 45.177], ["M6", 69.016, 50.577], ["M6", 69.016, 55.977],
  ["M6", 69.016, 61.377], ["M6", 69.016, 66.777], ["M6", 69.016, 72.177], ["M6", 69.016, 77.577],
  ["M6", 69.016, 82.977], ["M6", 69.016, 88.377], ["M6", 69.016, 93.777], ["M6", 69.016, 99.177],
  ["M6", 69.016, 104.577], ["M6", 69.016, 109.977], ["M6", 69.016, 115.377], ["M6", 69.016, 120.777],
  ["M6", 69.016, 126.177], ["M6", 69.016, 131.577],
]
sources.VSS = [
  ["M6", 15.040, 1.593], ["M6", 15.040, 6.993], ["M6", 15.040, 12.393], ["M6", 15.040, 17.793],
  ["M6", 15.040, 23.193], ["M6", 15.040, 28.593], ["M6", 15.040, 33.993], ["M6", 15.040, 39.393],
  ["M6", 15.040, 44.793], ["M6", 15.040, 50.193], ["M6", 15.040, 55.593], ["M6", 15.040, 60.993],
  ["M6", 15.040, 66.393], ["M6", 15.040, 71.793], ["M6", 15.040, 77.193], ["M6", 15.040, 82.593],
  ["M6", 15.040, 87.993], ["M6", 15.040, 93.393], ["M6", 15.040, 98.793], ["M6", 15.040, 104.193],
  ["M6", 15.040, 109.593], ["M6", 15.040, 114.993], ["M6", 15.040, 120.393], ["M6", 15.040, 125.793],
  ["M6", 15.040, 131.193], ["M6", 22.040, 1.593], ["M6", 22.040, 6.993], ["M6", 22.040, 12.393],
  ["M6", 22.040, 17.793], ["M6", 22.040, 23.193], ["M6", 22.040, 28.593], ["M6", 22.040, 33.993],
  ["M6", 22.040, 39.393], ["M6", 22.040, 44.793], ["M6", 22.040, 50.193], ["M6", 22.040, 55.593],
  ["M6", 22.040, 60.993], ["M6", 22.040, 66.393], ["M6", 22.040, 71.793], ["M6", 22.040, 77.193],
  ["M6", 22.040, 82.593], ["M6", 22.040, 87.993], ["M6", 22.040, 93.393], ["M6", 22.040, 98.793],
  ["M6", 22.040, 104.193], ["M6", 22.040, 109.593], ["M6", 22.040, 114.993], ["M6", 22.040, 120.393],
  ["M6", 22.040, 125.793], ["M6", 22.040, 131.193], ["M6", 39.040, 1.593], ["M6", 39.040, 6.993],
  ["M6", 39.040, 12.393], ["M6", 39.040, 17.793], ["M6", 39.040, 23.193], ["M6", 39.040, 28.593],
  ["M6", 39.040, 33.993], ["M6", 39.040, 39.393], ["M6", 39.040, 44.793], ["M6", 39.040, 50.193],
  ["M6", 39.040, 55.593], ["M6", 39.040, 60.993], ["M6", 39.040, 66.393], ["M6", 39.040, 71.793],
  ["M6", 39.040, 77.193], ["M6", 39.040, 82.593], ["M6", 39.040, 87.993], ["M6", 39.040, 93.393],
  ["M6", 39.040, 98.793], ["M6", 39.040, 104.193], ["M6", 39.040, 109.593], ["M6", 39.040, 114.993],
  ["M6", 39.040, 120.393], ["M6", 39.040, 125.793], ["M6", 39.040, 131.193], ["M6", 46.040, 1.593],
  ["M6", 46.040, 6.993], ["M6", 46.040, 12.393], ["M6", 46.040, 17.793], ["M6", 46.040, 23.193],
  ["M6", 46.040, 28.593], ["M6", 46.040, 33.993], ["M6", 46.040, 39.393], ["M6", 46.040, 44.793],
  ["M6", 46.040, 50.193], ["M6", 46.040, 55.593], ["M6", 46.040, 60.993], ["M6", 46.040, 66.393],
  ["M6", 46.040, 71.793], ["M6", 46.040, 77.193], ["M6", 46.040, 82.593], ["M6", 46.040, 87.993],
  ["M6", 46.040, 93.393], ["M6", 46.040, 98.793], ["M6", 46.040, 104.193], ["M6", 46.040, 109.593],
  ["M6", 46.040, 114.993], ["M6", 46.040, 120.393], ["M6", 46.040, 125.793], ["M6", 46.040, 131.193],
  ["M6", 63.040, 1.593], ["M6", 63.040, 6.993], ["M6", 63.040, 12.393], ["M6", 63.040, 17.793],
  ["M6", 63.040, 23.193], ["M6", 63.040, 28.593], ["M6", 63.040, 33.993], ["M6", 63.040, 39.393],
  ["M6", 63.040, 44.793], ["M6", 63.040, 50.193], ["M6", 63.040, 55.593], ["M6", 63.040, 60.993],
  ["M6", 63.040, 66.393], ["M6", 63.040, 71.793], ["M6", 63.040, 77.193], ["M6", 63.040, 82.593],
  ["M6", 63.040, 87.993], ["M6", 63.040, 93.393], ["M6", 63.040, 98.793], ["M6", 63.040, 104.193],
  ["M6", 63.040, 109.593], ["M6", 63.040, 114.993], ["M6", 63.040, 120.393], ["M6", 63.040, 125.793],
  ["M6", 63.040, 131.193], ["M6", 70.040, 1.593], ["M6", 70.040, 6.993], ["M6", 70.040, 12.393],
  ["M6", 70.040, 17.793], ["M6", 70.040, 23.193], ["M6", 70.040, 28.593], ["M6", 70.040, 33.993],
  ["M6", 70.040, 39.393], ["M6", 70.040, 44.793], ["M6", 70.040, 50.193], ["M6", 70.040, 55.593],
  ["M6", 70.040, 60.993], ["M6", 70.040, 66.393], ["M6", 70.040, 71.793], ["M6", 70.040, 77.193],
  ["M6", 70.040, 82.593], ["M6", 70.040, 87.993], ["M6", 70.040, 93.393], ["M6", 70.040, 98.793],
  ["M6", 70.040, 104.193], ["M6", 70.040, 109.593], ["M6", 70.040, 114.993], ["M6", 70.040, 120.393],
  ["M6", 70.040, 125.793], ["M6", 70.040, 131.193],
]
