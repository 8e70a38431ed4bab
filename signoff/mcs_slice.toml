# Multicast credit scheduler, slice partition
include = "signoff/mcs_slice.limits.toml"
design = "designs/mcs_slice.json"

[files]
synth = "build/mcs_slice/synth.v"
def = "build/mcs_slice/final.def"
gds = "build/mcs_slice/final.gds"

# Area and power aims of release 1.1
[[goal]]
figure = "placed_cells"       # with the other levels' aims, at most 160,000 cells in the block
max = 26500

[[goal]]
figure = "power_mw"           # no more than release 1.0.1 (26.0836 mW)
max = 26.084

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

# Netlist structure
[[allow]]
what = "constant_output"
names = ["copy_queue[5]"]
reason = "a local queue index stays below QUEUES (24), so the top bit of the 6-bit port is always 0"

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
  ["M6", 2.088, 1.977], ["M6", 2.088, 7.377], ["M6", 2.088, 12.777], ["M6", 2.088, 18.177],
  ["M6", 2.088, 23.577], ["M6", 2.088, 28.977], ["M6", 2.088, 34.377], ["M6", 2.088, 39.777],
  ["M6", 2.088, 45.177], ["M6", 2.088, 50.577], ["M6", 2.088, 55.977], ["M6", 2.088, 61.377],
  ["M6", 2.088, 66.777], ["M6", 2.088, 72.177], ["M6", 2.088, 77.577], ["M6", 2.088, 82.977],
  ["M6", 2.088, 88.377], ["M6", 2.088, 93.777], ["M6", 2.088, 99.177], ["M6", 2.088, 104.577],
  ["M6", 2.088, 109.977], ["M6", 2.088, 115.377], ["M6", 2.088, 120.777], ["M6", 2.088, 126.177],
  ["M6", 2.088, 131.577], ["M6", 2.088, 136.977], ["M6", 9.088, 1.977], ["M6", 9.088, 7.377],
  ["M6", 9.088, 12.777], ["M6", 9.088, 18.177], ["M6", 9.088, 23.577], ["M6", 9.088, 28.977],
  ["M6", 9.088, 34.377], ["M6", 9.088, 39.777], ["M6", 9.088, 45.177], ["M6", 9.088, 50.577],
  ["M6", 9.088, 55.977], ["M6", 9.088, 61.377], ["M6", 9.088, 66.777], ["M6", 9.088, 72.177],
  ["M6", 9.088, 77.577], ["M6", 9.088, 82.977], ["M6", 9.088, 88.377], ["M6", 9.088, 93.777],
  ["M6", 9.088, 99.177], ["M6", 9.088, 104.577], ["M6", 9.088, 109.977], ["M6", 9.088, 115.377],
  ["M6", 9.088, 120.777], ["M6", 9.088, 126.177], ["M6", 9.088, 131.577], ["M6", 9.088, 136.977],
  ["M6", 26.088, 1.977], ["M6", 26.088, 7.377], ["M6", 26.088, 12.777], ["M6", 26.088, 18.177],
  ["M6", 26.088, 23.577], ["M6", 26.088, 28.977], ["M6", 26.088, 34.377], ["M6", 26.088, 39.777],
  ["M6", 26.088, 45.177], ["M6", 26.088, 50.577], ["M6", 26.088, 55.977], ["M6", 26.088, 61.377],
  ["M6", 26.088, 66.777], ["M6", 26.088, 72.177], ["M6", 26.088, 77.577], ["M6", 26.088, 82.977],
  ["M6", 26.088, 88.377], ["M6", 26.088, 93.777], ["M6", 26.088, 99.177], ["M6", 26.088, 104.577],
  ["M6", 26.088, 109.977], ["M6", 26.088, 115.377], ["M6", 26.088, 120.777], ["M6", 26.088, 126.177],
  ["M6", 26.088, 131.577], ["M6", 26.088, 136.977], ["M6", 33.088, 1.977], ["M6", 33.088, 7.377],
  ["M6", 33.088, 12.777], ["M6", 33.088, 18.177], ["M6", 33.088, 23.577], ["M6", 33.088, 28.977],
  ["M6", 33.088, 34.377], ["M6", 33.088, 39.777], ["M6", 33.088, 45.177], ["M6", 33.088, 50.577],
  ["M6", 33.088, 55.977], ["M6", 33.088, 61.377], ["M6", 33.088, 66.777], ["M6", 33.088, 72.177],
  ["M6", 33.088, 77.577], ["M6", 33.088, 82.977], ["M6", 33.088, 88.377], ["M6", 33.088, 93.777],
  ["M6", 33.088, 99.177], ["M6", 33.088, 104.577], ["M6", 33.088, 109.977], ["M6", 33.088, 115.377],
  ["M6", 33.088, 120.777], ["M6", 33.088, 126.177], ["M6", 33.088, 131.577], ["M6", 33.088, 136.977],
  ["M6", 50.088, 1.977], ["M6", 50.088, 7.377], ["M6", 50.088, 12.777], ["M6", 50.088, 18.177],
  ["M6", 50.088, 23.577], ["M6", 50.088, 28.977], ["M6", 50.088, 34.377], ["M6", 50.088, 39.777],
  ["M6", 50.088, 45.177], ["M6", 50.088, 50.577], ["M6", 50.088, 55.977], ["M6", 50.088, 61.377],
  ["M6", 50.088, 66.777], ["M6", 50.088, 72.177], ["M6", 50.088, 77.577], ["M6", 50.088, 82.977],
  ["M6", 50.088, 88.377], ["M6", 50.088, 93.777], ["M6", 50.088, 99.177], ["M6", 50.088, 104.577],
  ["M6", 50.088, 109.977], ["M6", 50.088, 115.377], ["M6", 50.088, 120.777], ["M6", 50.088, 126.177],
  ["M6", 50.088, 131.577], ["M6", 50.088, 136.977], ["M6", 57.088, 1.977], ["M6", 57.088, 7.377],
  ["M6", 57.088, 12.777], ["M6", 57.088, 18.177], ["M6", 57.088, 23.577], ["M6", 57.088, 28.977],
  ["M6", 57.088, 34.377], ["M6", 57.088, 39.777], ["M6", 57.088, 45.177], ["M6", 57.088, 50.577],
  ["M6", 57.088, 55.977], ["M6", 57.088, 61.377], ["M6", 57.088, 66.777], ["M6", 57.088, 72.177],
  ["M6", 57.088, 77.577], ["M6", 57.088, 82.977], ["M6", 57.088, 88.377], ["M6", 57.088, 93.777],
  ["M6", 57.088, 99.177], ["M6", 57.088, 104.577], ["M6", 57.088, 109.977], ["M6", 57.088, 115.377],
  ["M6", 57.088, 120.777], ["M6", 57.088, 126.177], ["M6", 57.088, 131.577], ["M6", 57.088, 136.977],
  ["M6", 74.088, 1.977], ["M6", 74.088, 7.377], ["M6", 74.088, 12.777], ["M6", 74.088, 18.177],
  ["M6", 74.088, 23.577], ["M6", 74.088, 28.977], ["M6", 74.088, 34.377], ["M6", 74.088, 39.777],
  ["M6", 74.088, 45.177], ["M6", 74.088, 50.577], ["M6", 74.088, 55.977], ["M6", 74.088, 61.377],
  ["M6", 74.088, 66.777], ["M6", 74.088, 72.177], ["M6", 74.088, 77.577], ["M6", 74.088, 82.977],
  ["M6", 74.088, 88.377], ["M6", 74.088, 93.777], ["M6", 74.088, 99.177], ["M6", 74.088, 104.577],
  ["M6", 74.088, 109.977], ["M6", 74.088, 115.377], ["M6", 74.088, 120.777], ["M6", 74.088, 126.177],
  ["M6", 74.088, 131.577], ["M6", 74.088, 136.977], ["M6", 81.088, 1.977], ["M6", 81.088, 7.377],
  ["M6", 81.088, 12.777], ["M6", 81.088, 18.177], ["M6", 81.088, 23.577], ["M6", 81.088, 28.977],
  ["M6", 81.088, 34.377], ["M6", 81.088, 39.777], ["M6", 81.088, 45.177], ["M6", 81.088, 50.577],
  ["M6", 81.088, 55.977], ["M6", 81.088, 61.377], ["M6", 81.088, 66.777], ["M6", 81.088, 72.177],
  ["M6", 81.088, 77.577], ["M6", 81.088, 82.977], ["M6", 81.088, 88.377], ["M6", 81.088, 93.777],
  ["M6", 81.088, 99.177], ["M6", 81.088, 104.577], ["M6", 81.088, 109.977], ["M6", 81.088, 115.377],
  ["M6", 81.088, 120.777], ["M6", 81.088, 126.177], ["M6", 81.088, 131.577], ["M6", 81.088, 136.977],
]
sources.VSS = [
  ["M6", 8.064, 1.593], ["M6", 8.064, 6.993], ["M6", 8.064, 12.393], ["M6", 8.064, 17.793],
  ["M6", 8.064, 23.193], ["M6", 8.064, 28.593], ["M6", 8.064, 33.993], ["M6", 8.064, 39.393],
  ["M6", 8.064, 44.793], ["M6", 8.064, 50.193], ["M6", 8.064, 55.593], ["M6", 8.064, 60.993],
  ["M6", 8.064, 66.393], ["M6", 8.064, 71.793], ["M6", 8.064, 77.193], ["M6", 8.064, 82.593],
  ["M6", 8.064, 87.993], ["M6", 8.064, 93.393], ["M6", 8.064, 98.793], ["M6", 8.064, 104.193],
  ["M6", 8.064, 109.593], ["M6", 8.064, 114.993], ["M6", 8.064, 120.393], ["M6", 8.064, 125.793],
  ["M6", 8.064, 131.193], ["M6", 8.064, 136.593], ["M6", 25.064, 1.593], ["M6", 25.064, 6.993],
  ["M6", 25.064, 12.393], ["M6", 25.064, 17.793], ["M6", 25.064, 23.193], ["M6", 25.064, 28.593],
  ["M6", 25.064, 33.993], ["M6", 25.064, 39.393], ["M6", 25.064, 44.793], ["M6", 25.064, 50.193],
  ["M6", 25.064, 55.593], ["M6", 25.064, 60.993], ["M6", 25.064, 66.393], ["M6", 25.064, 71.793],
  ["M6", 25.064, 77.193], ["M6", 25.064, 82.593], ["M6", 25.064, 87.993], ["M6", 25.064, 93.393],
  ["M6", 25.064, 98.793], ["M6", 25.064, 104.193], ["M6", 25.064, 109.593], ["M6", 25.064, 114.993],
  ["M6", 25.064, 120.393], ["M6", 25.064, 125.793], ["M6", 25.064, 131.193], ["M6", 25.064, 136.593],
  ["M6", 32.064, 1.593], ["M6", 32.064, 6.993], ["M6", 32.064, 12.393], ["M6", 32.064, 17.793],
  ["M6", 32.064, 23.193], ["M6", 32.064, 28.593], ["M6", 32.064, 33.993], ["M6", 32.064, 39.393],
  ["M6", 32.064, 44.793], ["M6", 32.064, 50.193], ["M6", 32.064, 55.593], ["M6", 32.064, 60.993],
  ["M6", 32.064, 66.393], ["M6", 32.064, 71.793], ["M6", 32.064, 77.193], ["M6", 32.064, 82.593],
  ["M6", 32.064, 87.993], ["M6", 32.064, 93.393], ["M6", 32.064, 98.793], ["M6", 32.064, 104.193],
  ["M6", 32.064, 109.593], ["M6", 32.064, 114.993], ["M6", 32.064, 120.393], ["M6", 32.064, 125.793],
  ["M6", 32.064, 131.193], ["M6", 32.064, 136.593], ["M6", 49.064, 1.593], ["M6", 49.064, 6.993],
  ["M6", 49.064, 12.393], ["M6", 49.064, 17.793], ["M6", 49.064, 23.193], ["M6", 49.064, 28.593],
  ["M6", 49.064, 33.993], ["M6", 49.064, 39.393], ["M6", 49.064, 44.793], ["M6", 49.064, 50.193],
  ["M6", 49.064, 55.593], ["M6", 49.064, 60.993], ["M6", 49.064, 66.393], ["M6", 49.064, 71.793],
  ["M6", 49.064, 77.193], ["M6", 49.064, 82.593], ["M6", 49.064, 87.993], ["M6", 49.064, 93.393],
  ["M6", 49.064, 98.793], ["M6", 49.064, 104.193], ["M6", 49.064, 109.593], ["M6", 49.064, 114.993],
  ["M6", 49.064, 120.393], ["M6", 49.064, 125.793], ["M6", 49.064, 131.193], ["M6", 49.064, 136.593],
  ["M6", 56.064, 1.593], ["M6", 56.064, 6.993], ["M6", 56.064, 12.393], ["M6", 56.064, 17.793],
  ["M6", 56.064, 23.193], ["M6", 56.064, 28.593], ["M6", 56.064, 33.993], ["M6", 56.064, 39.393],
  ["M6", 56.064, 44.793], ["M6", 56.064, 50.193], ["M6", 56.064, 55.593], ["M6", 56.064, 60.993],
  ["M6", 56.064, 66.393], ["M6", 56.064, 71.793], ["M6", 56.064, 77.193], ["M6", 56.064, 82.593],
  ["M6", 56.064, 87.993], ["M6", 56.064, 93.393], ["M6", 56.064, 98.793], ["M6", 56.064, 104.193],
  ["M6", 56.064, 109.593], ["M6", 56.064, 114.993], ["M6", 56.064, 120.393], ["M6", 56.064, 125.793],
  ["M6", 56.064, 131.193], ["M6", 56.064, 136.593], ["M6", 73.064, 1.593], ["M6", 73.064, 6.993],
  ["M6", 73.064, 12.393], ["M6", 73.064, 17.793], ["M6", 73.064, 23.193], ["M6", 73.064, 28.593],
  ["M6", 73.064, 33.993], ["M6", 73.064, 39.393], ["M6", 73.064, 44.793], ["M6", 73.064, 50.193],
  ["M6", 73.064, 55.593], ["M6", 73.064, 60.993], ["M6", 73.064, 66.393], ["M6", 73.064, 71.793],
  ["M6", 73.064, 77.193], ["M6", 73.064, 82.593], ["M6", 73.064, 87.993], ["M6", 73.064, 93.393],
  ["M6", 73.064, 98.793], ["M6", 73.064, 104.193], ["M6", 73.064, 109.593], ["M6", 73.064, 114.993],
  ["M6", 73.064, 120.393], ["M6", 73.064, 125.793], ["M6", 73.064, 131.193], ["M6", 73.064, 136.593],
  ["M6", 80.064, 1.593], ["M6", 80.064, 6.993], ["M6", 80.064, 12.393], ["M6", 80.064, 17.793],
  ["M6", 80.064, 23.193], ["M6", 80.064, 28.593], ["M6", 80.064, 33.993], ["M6", 80.064, 39.393],
  ["M6", 80.064, 44.793], ["M6", 80.064, 50.193], ["M6", 80.064, 55.593], ["M6", 80.064, 60.993],
  ["M6", 80.064, 66.393], ["M6", 80.064, 71.793], ["M6", 80.064, 77.193], ["M6", 80.064, 82.593],
  ["M6", 80.064, 87.993], ["M6", 80.064, 93.393], ["M6", 80.064, 98.793], ["M6", 80.064, 104.193],
  ["M6", 80.064, 109.593], ["M6", 80.064, 114.993], ["M6", 80.064, 120.393], ["M6", 80.064, 125.793],
  ["M6", 80.064, 131.193], ["M6", 80.064, 136.593],
]
