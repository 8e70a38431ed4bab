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
# slice 0. The points follow the outline, so renew them when it changes with
# the lines that scripts/check_floorplan.py prints (checks feeds and landings).
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M6", 1.344, 1.977], ["M6", 1.344, 7.377], ["M6", 1.344, 12.777], ["M6", 1.344, 18.177],
  ["M6", 1.344, 23.577], ["M6", 1.344, 28.977], ["M6", 1.344, 34.377], ["M6", 1.344, 39.777],
  ["M6", 1.344, 45.177], ["M6", 1.344, 50.577], ["M6", 1.344, 55.977], ["M6", 1.344, 61.377],
  ["M6", 1.344, 66.777], ["M6", 1.344, 72.177], ["M6", 1.344, 77.577], ["M6", 1.344, 82.977],
  ["M6", 1.344, 88.377], ["M6", 1.344, 93.777], ["M6", 1.344, 99.177], ["M6", 1.344, 104.577],
  ["M6", 1.344, 109.977], ["M6", 1.344, 115.377], ["M6", 1.344, 120.777], ["M6", 1.344, 126.177],
  ["M6", 8.336, 1.977], ["M6", 8.336, 7.377], ["M6", 8.336, 12.777], ["M6", 8.336, 18.177],
  ["M6", 8.336, 23.577], ["M6", 8.336, 28.977], ["M6", 8.336, 34.377], ["M6", 8.336, 39.777],
  ["M6", 8.336, 45.177], ["M6", 8.336, 50.577], ["M6", 8.336, 55.977], ["M6", 8.336, 61.377],
  ["M6", 8.336, 66.777], ["M6", 8.336, 72.177], ["M6", 8.336, 77.577], ["M6", 8.336, 82.977],
  ["M6", 8.336, 88.377], ["M6", 8.336, 93.777], ["M6", 8.336, 99.177], ["M6", 8.336, 104.577],
  ["M6", 8.336, 109.977], ["M6", 8.336, 115.377], ["M6", 8.336, 120.777], ["M6", 8.336, 126.177],
  ["M6", 25.336, 1.977], ["M6", 25.336, 7.377], ["M6", 25.336, 12.777], ["M6", 25.336, 18.177],
  ["M6", 25.336, 23.577], ["M6", 25.336, 28.977], ["M6", 25.336, 34.377], ["M6", 25.336, 39.777],
  ["M6", 25.336, 45.177], ["M6", 25.336, 50.577], ["M6", 25.336, 55.977], ["M6", 25.336, 61.377],
  ["M6", 25.336, 66.777], ["M6", 25.336, 72.177], ["M6", 25.336, 77.577], ["M6", 25.336, 82.977],
  ["M6", 25.336, 88.377], ["M6", 25.336, 93.777], ["M6", 25.336, 99.177], ["M6", 25.336, 104.577],
  ["M6", 25.336, 109.977], ["M6", 25.336, 115.377], ["M6", 25.336, 120.777], ["M6", 25.336, 126.177],
  ["M6", 32.336, 1.977], ["M6", 32.336, 7.377], ["M6", 32.336, 12.777], ["M6", 32.336, 18.177],
  ["M6", 32.336, 23.577], ["M6", 32.336, 28.977], ["M6", 32.336, 34.377], ["M6", 32.336, 39.777],
  ["M6", 32.336, 45.177], ["M6", 32.336, 50.577], ["M6", 32.336, 55.977], ["M6", 32.336, 61.377],
  ["M6", 32.336, 66.777], ["M6", 32.336, 72.177], ["M6", 32.336, 77.577], ["M6", 32.336, 82.977],
  ["M6", 32.336, 88.377], ["M6", 32.336, 93.777], ["M6", 32.336, 99.177], ["M6", 32.336, 104.577],
  ["M6", 32.336, 109.977], ["M6", 32.336, 115.377], ["M6", 32.336, 120.777], ["M6", 32.336, 126.177],
  ["M6", 49.336, 1.977], ["M6", 49.336, 7.377], ["M6", 49.336, 12.777], ["M6", 49.336, 18.177],
  ["M6", 49.336, 23.577], ["M6", 49.336, 28.977], ["M6", 49.336, 34.377], ["M6", 49.336, 39.777],
  ["M6", 49.336, 45.177], ["M6", 49.336, 50.577], ["M6", 49.336, 55.977], ["M6", 49.336, 61.377],
  ["M6", 49.336, 66.777], ["M6", 49.336, 72.177], ["M6", 49.336, 77.577], ["M6", 49.336, 82.977],
  ["M6", 49.336, 88.377], ["M6", 49.336, 93.777], ["M6", 49.336, 99.177], ["M6", 49.336, 104.577],
  ["M6", 49.336, 109.977], ["M6", 49.336, 115.377], ["M6", 49.336, 120.777], ["M6", 49.336, 126.177],
  ["M6", 56.336, 1.977], ["M6", 56.336, 7.377], ["M6", 56.336, 12.777], ["M6", 56.336, 18.177],
  ["M6", 56.336, 23.577], ["M6", 56.336, 28.977], ["M6", 56.336, 34.377], ["M6", 56.336, 39.777],
  ["M6", 56.336, 45.177], ["M6", 56.336, 50.577], ["M6", 56.336, 55.977], ["M6", 56.336, 61.377],
  ["M6", 56.336, 66.777], ["M6", 56.336, 72.177], ["M6", 56.336, 77.577], ["M6", 56.336, 82.977],
  ["M6", 56.336, 88.377], ["M6", 56.336, 93.777], ["M6", 56.336, 99.177], ["M6", 56.336, 104.577],
  ["M6", 56.336, 109.977], ["M6", 56.336, 115.377], ["M6", 56.336, 120.777], ["M6", 56.336, 126.177],
  ["M6", 73.336, 1.977], ["M6", 73.336, 7.377], ["M6", 73.336, 12.777], ["M6", 73.336, 18.177],
  ["M6", 73.336, 23.577], ["M6", 73.336, 28.977], ["M6", 73.336, 34.377], ["M6", 73.336, 39.777],
  ["M6", 73.336, 45.177], ["M6", 73.336, 50.577], ["M6", 73.336, 55.977], ["M6", 73.336, 61.377],
  ["M6", 73.336, 66.777], ["M6", 73.336, 72.177], ["M6", 73.336, 77.577], ["M6", 73.336, 82.977],
  ["M6", 73.336, 88.377], ["M6", 73.336, 93.777], ["M6", 73.336, 99.177], ["M6", 73.336, 104.577],
  ["M6", 73.336, 109.977], ["M6", 73.336, 115.377], ["M6", 73.336, 120.777], ["M6", 73.336, 126.177],
]
sources.VSS = [
  ["M6", 2.360, 1.593], ["M6", 2.360, 6.993], ["M6", 2.360, 12.393], ["M6", 2.360, 17.793],
  ["M6", 2.360, 23.193], ["M6", 2.360, 28.593], ["M6", 2.360, 33.993], ["M6", 2.360, 39.393],
  ["M6", 2.360, 44.793], ["M6", 2.360, 50.193], ["M6", 2.360, 55.593], ["M6", 2.360, 60.993],
  ["M6", 2.360, 66.393], ["M6", 2.360, 71.793], ["M6", 2.360, 77.193], ["M6", 2.360, 82.593],
  ["M6", 2.360, 87.993], ["M6", 2.360, 93.393], ["M6", 2.360, 98.793], ["M6", 2.360, 104.193],
  ["M6", 2.360, 109.593], ["M6", 2.360, 114.993], ["M6", 2.360, 120.393], ["M6", 2.360, 125.793],
  ["M6", 2.360, 131.193], ["M6", 9.360, 1.593], ["M6", 9.360, 6.993], ["M6", 9.360, 12.393],
  ["M6", 9.360, 17.793], ["M6", 9.360, 23.193], ["M6", 9.360, 28.593], ["M6", 9.360, 33.993],
  ["M6", 9.360, 39.393], ["M6", 9.360, 44.793], ["M6", 9.360, 50.193], ["M6", 9.360, 55.593],
  ["M6", 9.360, 60.993], ["M6", 9.360, 66.393], ["M6", 9.360, 71.793], ["M6", 9.360, 77.193],
  ["M6", 9.360, 82.593], ["M6", 9.360, 87.993], ["M6", 9.360, 93.393], ["M6", 9.360, 98.793],
  ["M6", 9.360, 104.193], ["M6", 9.360, 109.593], ["M6", 9.360, 114.993], ["M6", 9.360, 120.393],
  ["M6", 9.360, 125.793], ["M6", 9.360, 131.193], ["M6", 26.360, 1.593], ["M6", 26.360, 6.993],
  ["M6", 26.360, 12.393], ["M6", 26.360, 17.793], ["M6", 26.360, 23.193], ["M6", 26.360, 28.593],
  ["M6", 26.360, 33.993], ["M6", 26.360, 39.393], ["M6", 26.360, 44.793], ["M6", 26.360, 50.193],
  ["M6", 26.360, 55.593], ["M6", 26.360, 60.993], ["M6", 26.360, 66.393], ["M6", 26.360, 71.793],
  ["M6", 26.360, 77.193], ["M6", 26.360, 82.593], ["M6", 26.360, 87.993], ["M6", 26.360, 93.393],
  ["M6", 26.360, 98.793], ["M6", 26.360, 104.193], ["M6", 26.360, 109.593], ["M6", 26.360, 114.993],
  ["M6", 26.360, 120.393], ["M6", 26.360, 125.793], ["M6", 26.360, 131.193], ["M6", 33.360, 1.593],
  ["M6", 33.360, 6.993], ["M6", 33.360, 12.393], ["M6", 33.360, 17.793], ["M6", 33.360, 23.193],
  ["M6", 33.360, 28.593], ["M6", 33.360, 33.993], ["M6", 33.360, 39.393], ["M6", 33.360, 44.793],
  ["M6", 33.360, 50.193], ["M6", 33.360, 55.593], ["M6", 33.360, 60.993], ["M6", 33.360, 66.393],
  ["M6", 33.360, 71.793], ["M6", 33.360, 77.193], ["M6", 33.360, 82.593], ["M6", 33.360, 87.993],
  ["M6", 33.360, 93.393], ["M6", 33.360, 98.793], ["M6", 33.360, 104.193], ["M6", 33.360, 109.593],
  ["M6", 33.360, 114.993], ["M6", 33.360, 120.393], ["M6", 33.360, 125.793], ["M6", 33.360, 131.193],
  ["M6", 50.360, 1.593], ["M6", 50.360, 6.993], ["M6", 50.360, 12.393], ["M6", 50.360, 17.793],
  ["M6", 50.360, 23.193], ["M6", 50.360, 28.593], ["M6", 50.360, 33.993], ["M6", 50.360, 39.393],
  ["M6", 50.360, 44.793], ["M6", 50.360, 50.193], ["M6", 50.360, 55.593], ["M6", 50.360, 60.993],
  ["M6", 50.360, 66.393], ["M6", 50.360, 71.793], ["M6", 50.360, 77.193], ["M6", 50.360, 82.593],
  ["M6", 50.360, 87.993], ["M6", 50.360, 93.393], ["M6", 50.360, 98.793], ["M6", 50.360, 104.193],
  ["M6", 50.360, 109.593], ["M6", 50.360, 114.993], ["M6", 50.360, 120.393], ["M6", 50.360, 125.793],
  ["M6", 50.360, 131.193], ["M6", 57.360, 1.593], ["M6", 57.360, 6.993], ["M6", 57.360, 12.393],
  ["M6", 57.360, 17.793], ["M6", 57.360, 23.193], ["M6", 57.360, 28.593], ["M6", 57.360, 33.993],
  ["M6", 57.360, 39.393], ["M6", 57.360, 44.793], ["M6", 57.360, 50.193], ["M6", 57.360, 55.593],
  ["M6", 57.360, 60.993], ["M6", 57.360, 66.393], ["M6", 57.360, 71.793], ["M6", 57.360, 77.193],
  ["M6", 57.360, 82.593], ["M6", 57.360, 87.993], ["M6", 57.360, 93.393], ["M6", 57.360, 98.793],
  ["M6", 57.360, 104.193], ["M6", 57.360, 109.593], ["M6", 57.360, 114.993], ["M6", 57.360, 120.393],
  ["M6", 57.360, 125.793], ["M6", 57.360, 131.193], ["M6", 74.360, 1.593], ["M6", 74.360, 6.993],
  ["M6", 74.360, 12.393], ["M6", 74.360, 17.793], ["M6", 74.360, 23.193], ["M6", 74.360, 28.593],
  ["M6", 74.360, 33.993], ["M6", 74.360, 39.393], ["M6", 74.360, 44.793], ["M6", 74.360, 50.193],
  ["M6", 74.360, 55.593], ["M6", 74.360, 60.993], ["M6", 74.360, 66.393], ["M6", 74.360, 71.793],
  ["M6", 74.360, 77.193], ["M6", 74.360, 82.593], ["M6", 74.360, 87.993], ["M6", 74.360, 93.393],
  ["M6", 74.360, 98.793], ["M6", 74.360, 104.193], ["M6", 74.360, 109.593], ["M6", 74.360, 114.993],
  ["M6", 74.360, 120.393], ["M6", 74.360, 125.793], ["M6", 74.360, 131.193],
]
