# Multicast credit scheduler, credit collector partition
include = "signoff/mcs_collector.limits.toml"
design = "designs/mcs_collector.json"

[files]
synth = "build/mcs_collector/synth.v"
def = "build/mcs_collector/final.def"
gds = "build/mcs_collector/final.gds"

# Area and power aims of release 1.1
[[goal]]
figure = "placed_cells"
max = 36000

[[goal]]
figure = "power_mw"           # no more than release 1.0.1 (7.0842 mW)
max = 7.085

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
# the collector. The points follow the outline, so renew them when it changes with
# the lines that scripts/check_floorplan.py prints (checks feeds and landings).
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M6", 2.088, 1.977], ["M6", 2.088, 7.377], ["M6", 2.088, 12.777], ["M6", 2.088, 18.177],
  ["M6", 2.088, 23.577], ["M6", 9.088, 1.977], ["M6", 9.088, 7.377], ["M6", 9.088, 12.777],
  ["M6", 9.088, 18.177], ["M6", 9.088, 23.577], ["M6", 26.088, 1.977], ["M6", 26.088, 7.377],
  ["M6", 26.088, 12.777], ["M6", 26.088, 18.177], ["M6", 26.088, 23.577], ["M6", 33.088, 1.977],
  ["M6", 33.088, 7.377], ["M6", 33.088, 12.777], ["M6", 33.088, 18.177], ["M6", 33.088, 23.577],
  ["M6", 50.088, 1.977], ["M6", 50.088, 7.377], ["M6", 50.088, 12.777], ["M6", 50.088, 18.177],
  ["M6", 50.088, 23.577], ["M6", 57.088, 1.977], ["M6", 57.088, 7.377], ["M6", 57.088, 12.777],
  ["M6", 57.088, 18.177], ["M6", 57.088, 23.577], ["M6", 74.088, 1.977], ["M6", 74.088, 7.377],
  ["M6", 74.088, 12.777], ["M6", 74.088, 18.177], ["M6", 74.088, 23.577], ["M6", 81.088, 1.977],
  ["M6", 81.088, 7.377], ["M6", 81.088, 12.777], ["M6", 81.088, 18.177], ["M6", 81.088, 23.577],
  ["M6", 98.088, 1.977], ["M6", 98.088, 7.377], ["M6", 98.088, 12.777], ["M6", 98.088, 18.177],
  ["M6", 98.088, 23.577], ["M6", 105.088, 1.977], ["M6", 105.088, 7.377], ["M6", 105.088, 12.777],
  ["M6", 105.088, 18.177], ["M6", 105.088, 23.577], ["M6", 122.088, 1.977], ["M6", 122.088, 7.377],
  ["M6", 122.088, 12.777], ["M6", 122.088, 18.177], ["M6", 122.088, 23.577], ["M6", 129.088, 1.977],
  ["M6", 129.088, 7.377], ["M6", 129.088, 12.777], ["M6", 129.088, 18.177], ["M6", 129.088, 23.577],
  ["M6", 146.088, 1.977], ["M6", 146.088, 7.377], ["M6", 146.088, 12.777], ["M6", 146.088, 18.177],
  ["M6", 146.088, 23.577], ["M6", 153.088, 1.977], ["M6", 153.088, 7.377], ["M6", 153.088, 12.777],
  ["M6", 153.088, 18.177], ["M6", 153.088, 23.577], ["M6", 170.088, 1.977], ["M6", 170.088, 7.377],
  ["M6", 170.088, 12.777], ["M6", 170.088, 18.177], ["M6", 170.088, 23.577], ["M6", 177.088, 1.977],
  ["M6", 177.088, 7.377], ["M6", 177.088, 12.777], ["M6", 177.088, 18.177], ["M6", 177.088, 23.577],
  ["M6", 194.088, 1.977], ["M6", 194.088, 7.377], ["M6", 194.088, 12.777], ["M6", 194.088, 18.177],
  ["M6", 194.088, 23.577], ["M6", 201.088, 1.977], ["M6", 201.088, 7.377], ["M6", 201.088, 12.777],
  ["M6", 201.088, 18.177], ["M6", 201.088, 23.577], ["M6", 218.088, 1.977], ["M6", 218.088, 7.377],
  ["M6", 218.088, 12.777], ["M6", 218.088, 18.177], ["M6", 218.088, 23.577], ["M6", 225.088, 1.977],
  ["M6", 225.088, 7.377], ["M6", 225.088, 12.777], ["M6", 225.088, 18.177], ["M6", 225.088, 23.577],
  ["M6", 242.088, 1.977], ["M6", 242.088, 7.377], ["M6", 242.088, 12.777], ["M6", 242.088, 18.177],
  ["M6", 242.088, 23.577], ["M6", 249.088, 1.977], ["M6", 249.088, 7.377], ["M6", 249.088, 12.777],
  ["M6", 249.088, 18.177], ["M6", 249.088, 23.577], ["M6", 266.088, 1.977], ["M6", 266.088, 7.377],
  ["M6", 266.088, 12.777], ["M6", 266.088, 18.177], ["M6", 266.088, 23.577], ["M6", 273.088, 1.977],
  ["M6", 273.088, 7.377], ["M6", 273.088, 12.777], ["M6", 273.088, 18.177], ["M6", 273.088, 23.577],
  ["M6", 290.088, 1.977], ["M6", 290.088, 7.377], ["M6", 290.088, 12.777], ["M6", 290.088, 18.177],
  ["M6", 290.088, 23.577], ["M6", 297.088, 1.977], ["M6", 297.088, 7.377], ["M6", 297.088, 12.777],
  ["M6", 297.088, 18.177], ["M6", 297.088, 23.577], ["M6", 314.088, 1.977], ["M6", 314.088, 7.377],
  ["M6", 314.088, 12.777], ["M6", 314.088, 18.177], ["M6", 314.088, 23.577], ["M6", 321.088, 1.977],
  ["M6", 321.088, 7.377], ["M6", 321.088, 12.777], ["M6", 321.088, 18.177], ["M6", 321.088, 23.577],
  ["M6", 338.088, 1.977], ["M6", 338.088, 7.377], ["M6", 338.088, 12.777], ["M6", 338.088, 18.177],
  ["M6", 338.088, 23.577], ["M6", 345.088, 1.977], ["M6", 345.088, 7.377], ["M6", 345.088, 12.777],
  ["M6", 345.088, 18.177], ["M6", 345.088, 23.577], ["M6", 362.088, 1.977], ["M6", 362.088, 7.377],
  ["M6", 362.088, 12.777], ["M6", 362.088, 18.177], ["M6", 362.088, 23.577], ["M6", 369.088, 1.977],
  ["M6", 369.088, 7.377], ["M6", 369.088, 12.777], ["M6", 369.088, 18.177], ["M6", 369.088, 23.577],
]
sources.VSS = [
  ["M6", 8.064, 1.593], ["M6", 8.064, 6.993], ["M6", 8.064, 12.393], ["M6", 8.064, 17.793],
  ["M6", 8.064, 23.193], ["M6", 25.064, 1.593], ["M6", 25.064, 6.993], ["M6", 25.064, 12.393],
  ["M6", 25.064, 17.793], ["M6", 25.064, 23.193], ["M6", 32.064, 1.593], ["M6", 32.064, 6.993],
  ["M6", 32.064, 12.393], ["M6", 32.064, 17.793], ["M6", 32.064, 23.193], ["M6", 49.064, 1.593],
  ["M6", 49.064, 6.993], ["M6", 49.064, 12.393], ["M6", 49.064, 17.793], ["M6", 49.064, 23.193],
  ["M6", 56.064, 1.593], ["M6", 56.064, 6.993], ["M6", 56.064, 12.393], ["M6", 56.064, 17.793],
  ["M6", 56.064, 23.193], ["M6", 73.064, 1.593], ["M6", 73.064, 6.993], ["M6", 73.064, 12.393],
  ["M6", 73.064, 17.793], ["M6", 73.064, 23.193], ["M6", 80.064, 1.593], ["M6", 80.064, 6.993],
  ["M6", 80.064, 12.393], ["M6", 80.064, 17.793], ["M6", 80.064, 23.193], ["M6", 97.064, 1.593],
  ["M6", 97.064, 6.993], ["M6", 97.064, 12.393], ["M6", 97.064, 17.793], ["M6", 97.064, 23.193],
  ["M6", 104.064, 1.593], ["M6", 104.064, 6.993], ["M6", 104.064, 12.393], ["M6", 104.064, 17.793],
  ["M6", 104.064, 23.193], ["M6", 121.064, 1.593], ["M6", 121.064, 6.993], ["M6", 121.064, 12.393],
  ["M6", 121.064, 17.793], ["M6", 121.064, 23.193], ["M6", 128.064, 1.593], ["M6", 128.064, 6.993],
  ["M6", 128.064, 12.393], ["M6", 128.064, 17.793], ["M6", 128.064, 23.193], ["M6", 145.064, 1.593],
  ["M6", 145.064, 6.993], ["M6", 145.064, 12.393], ["M6", 145.064, 17.793], ["M6", 145.064, 23.193],
  ["M6", 152.064, 1.593], ["M6", 152.064, 6.993], ["M6", 152.064, 12.393], ["M6", 152.064, 17.793],
  ["M6", 152.064, 23.193], ["M6", 169.064, 1.593], ["M6", 169.064, 6.993], ["M6", 169.064, 12.393],
  ["M6", 169.064, 17.793], ["M6", 169.064, 23.193], ["M6", 176.064, 1.593], ["M6", 176.064, 6.993],
  ["M6", 176.064, 12.393], ["M6", 176.064, 17.793], ["M6", 176.064, 23.193], ["M6", 193.064, 1.593],
  ["M6", 193.064, 6.993], ["M6", 193.064, 12.393], ["M6", 193.064, 17.793], ["M6", 193.064, 23.193],
  ["M6", 200.064, 1.593], ["M6", 200.064, 6.993], ["M6", 200.064, 12.393], ["M6", 200.064, 17.793],
  ["M6", 200.064, 23.193], ["M6", 217.064, 1.593], ["M6", 217.064, 6.993], ["M6", 217.064, 12.393],
  ["M6", 217.064, 17.793], ["M6", 217.064, 23.193], ["M6", 224.064, 1.593], ["M6", 224.064, 6.993],
  ["M6", 224.064, 12.393], ["M6", 224.064, 17.793], ["M6", 224.064, 23.193], ["M6", 241.064, 1.593],
  ["M6", 241.064, 6.993], ["M6", 241.064, 12.393], ["M6", 241.064, 17.793], ["M6", 241.064, 23.193],
  ["M6", 248.064, 1.593], ["M6", 248.064, 6.993], ["M6", 248.064, 12.393], ["M6", 248.064, 17.793],
  ["M6", 248.064, 23.193], ["M6", 265.064, 1.593], ["M6", 265.064, 6.993], ["M6", 265.064, 12.393],
  ["M6", 265.064, 17.793], ["M6", 265.064, 23.193], ["M6", 272.064, 1.593], ["M6", 272.064, 6.993],
  ["M6", 272.064, 12.393], ["M6", 272.064, 17.793], ["M6", 272.064, 23.193], ["M6", 289.064, 1.593],
  ["M6", 289.064, 6.993], ["M6", 289.064, 12.393], ["M6", 289.064, 17.793], ["M6", 289.064, 23.193],
  ["M6", 296.064, 1.593], ["M6", 296.064, 6.993], ["M6", 296.064, 12.393], ["M6", 296.064, 17.793],
  ["M6", 296.064, 23.193], ["M6", 313.064, 1.593], ["M6", 313.064, 6.993], ["M6", 313.064, 12.393],
  ["M6", 313.064, 17.793], ["M6", 313.064, 23.193], ["M6", 320.064, 1.593], ["M6", 320.064, 6.993],
  ["M6", 320.064, 12.393], ["M6", 320.064, 17.793], ["M6", 320.064, 23.193], ["M6", 337.064, 1.593],
  ["M6", 337.064, 6.993], ["M6", 337.064, 12.393], ["M6", 337.064, 17.793], ["M6", 337.064, 23.193],
  ["M6", 344.064, 1.593], ["M6", 344.064, 6.993], ["M6", 344.064, 12.393], ["M6", 344.064, 17.793],
  ["M6", 344.064, 23.193], ["M6", 361.064, 1.593], ["M6", 361.064, 6.993], ["M6", 361.064, 12.393],
  ["M6", 361.064, 17.793], ["M6", 361.064, 23.193], ["M6", 368.064, 1.593], ["M6", 368.064, 6.993],
  ["M6", 368.064, 12.393], ["M6", 368.064, 17.793], ["M6", 368.064, 23.193],
]
