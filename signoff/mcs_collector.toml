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
# the collector. The points follow the outline, so renew them when it changes with
# the lines that scripts/check_floorplan.py prints (checks feeds and landings).
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M6", 1.336, 1.977], ["M6", 1.336, 7.377], ["M6", 1.336, 12.777], ["M6", 1.336, 18.177],
  ["M6", 8.336, 1.977], ["M6", 8.336, 7.377], ["M6", 8.336, 12.777], ["M6", 8.336, 18.177],
  ["M6", 25.336, 1.977], ["M6", 25.336, 7.377], ["M6", 25.336, 12.777], ["M6", 25.336, 18.177],
  ["M6", 32.336, 1.977], ["M6", 32.336, 7.377], ["M6", 32.336, 12.777], ["M6", 32.336, 18.177],
  ["M6", 49.336, 1.977], ["M6", 49.336, 7.377], ["M6", 49.336, 12.777], ["M6", 49.336, 18.177],
  ["M6", 56.336, 1.977], ["M6", 56.336, 7.377], ["M6", 56.336, 12.777], ["M6", 56.336, 18.177],
  ["M6", 73.336, 1.977], ["M6", 73.336, 7.377], ["M6", 73.336, 12.777], ["M6", 73.336, 18.177],
  ["M6", 80.336, 1.977], ["M6", 80.336, 7.377], ["M6", 80.336, 12.777], ["M6", 80.336, 18.177],
  ["M6", 97.336, 1.977], ["M6", 97.336, 7.377], ["M6", 97.336, 12.777], ["M6", 97.336, 18.177],
  ["M6", 104.336, 1.977], ["M6", 104.336, 7.377], ["M6", 104.336, 12.777], ["M6", 104.336, 18.177],
  ["M6", 121.336, 1.977], ["M6", 121.336, 7.377], ["M6", 121.336, 12.777], ["M6", 121.336, 18.177],
  ["M6", 128.336, 1.977], ["M6", 128.336, 7.377], ["M6", 128.336, 12.777], ["M6", 128.336, 18.177],
  ["M6", 145.336, 1.977], ["M6", 145.336, 7.377], ["M6", 145.336, 12.777], ["M6", 145.336, 18.177],
  ["M6", 152.336, 1.977], ["M6", 152.336, 7.377], ["M6", 152.336, 12.777], ["M6", 152.336, 18.177],
  ["M6", 169.336, 1.977], ["M6", 169.336, 7.377], ["M6", 169.336, 12.777], ["M6", 169.336, 18.177],
  ["M6", 176.336, 1.977], ["M6", 176.336, 7.377], ["M6", 176.336, 12.777], ["M6", 176.336, 18.177],
  ["M6", 193.336, 1.977], ["M6", 193.336, 7.377], ["M6", 193.336, 12.777], ["M6", 193.336, 18.177],
  ["M6", 200.336, 1.977], ["M6", 200.336, 7.377], ["M6", 200.336, 12.777], ["M6", 200.336, 18.177],
  ["M6", 217.336, 1.977], ["M6", 217.336, 7.377], ["M6", 217.336, 12.777], ["M6", 217.336, 18.177],
  ["M6", 224.336, 1.977], ["M6", 224.336, 7.377], ["M6", 224.336, 12.777], ["M6", 224.336, 18.177],
  ["M6", 241.336, 1.977], ["M6", 241.336, 7.377], ["M6", 241.336, 12.777], ["M6", 241.336, 18.177],
  ["M6", 248.336, 1.977], ["M6", 248.336, 7.377], ["M6", 248.336, 12.777], ["M6", 248.336, 18.177],
  ["M6", 265.336, 1.977], ["M6", 265.336, 7.377], ["M6", 265.336, 12.777], ["M6", 265.336, 18.177],
  ["M6", 272.336, 1.977], ["M6", 272.336, 7.377], ["M6", 272.336, 12.777], ["M6", 272.336, 18.177],
  ["M6", 289.336, 1.977], ["M6", 289.336, 7.377], ["M6", 289.336, 12.777], ["M6", 289.336, 18.177],
  ["M6", 296.336, 1.977], ["M6", 296.336, 7.377], ["M6", 296.336, 12.777], ["M6", 296.336, 18.177],
  ["M6", 313.336, 1.977], ["M6", 313.336, 7.377], ["M6", 313.336, 12.777], ["M6", 313.336, 18.177],
  ["M6", 320.336, 1.977], ["M6", 320.336, 7.377], ["M6", 320.336, 12.777], ["M6", 320.336, 18.177],
  ["M6", 337.336, 1.977], ["M6", 337.336, 7.377], ["M6", 337.336, 12.777], ["M6", 337.336, 18.177],
  ["M6", 344.336, 1.977], ["M6", 344.336, 7.377], ["M6", 344.336, 12.777], ["M6", 344.336, 18.177],
]
sources.VSS = [
  ["M6", 2.360, 1.593], ["M6", 2.360, 6.993], ["M6", 2.360, 12.393], ["M6", 2.360, 17.793],
  ["M6", 9.360, 1.593], ["M6", 9.360, 6.993], ["M6", 9.360, 12.393], ["M6", 9.360, 17.793],
  ["M6", 26.360, 1.593], ["M6", 26.360, 6.993], ["M6", 26.360, 12.393], ["M6", 26.360, 17.793],
  ["M6", 33.360, 1.593], ["M6", 33.360, 6.993], ["M6", 33.360, 12.393], ["M6", 33.360, 17.793],
  ["M6", 50.360, 1.593], ["M6", 50.360, 6.993], ["M6", 50.360, 12.393], ["M6", 50.360, 17.793],
  ["M6", 57.360, 1.593], ["M6", 57.360, 6.993], ["M6", 57.360, 12.393], ["M6", 57.360, 17.793],
  ["M6", 74.360, 1.593], ["M6", 74.360, 6.993], ["M6", 74.360, 12.393], ["M6", 74.360, 17.793],
  ["M6", 81.360, 1.593], ["M6", 81.360, 6.993], ["M6", 81.360, 12.393], ["M6", 81.360, 17.793],
  ["M6", 98.360, 1.593], ["M6", 98.360, 6.993], ["M6", 98.360, 12.393], ["M6", 98.360, 17.793],
  ["M6", 105.360, 1.593], ["M6", 105.360, 6.993], ["M6", 105.360, 12.393], ["M6", 105.360, 17.793],
  ["M6", 122.360, 1.593], ["M6", 122.360, 6.993], ["M6", 122.360, 12.393], ["M6", 122.360, 17.793],
  ["M6", 129.360, 1.593], ["M6", 129.360, 6.993], ["M6", 129.360, 12.393], ["M6", 129.360, 17.793],
  ["M6", 146.360, 1.593], ["M6", 146.360, 6.993], ["M6", 146.360, 12.393], ["M6", 146.360, 17.793],
  ["M6", 153.360, 1.593], ["M6", 153.360, 6.993], ["M6", 153.360, 12.393], ["M6", 153.360, 17.793],
  ["M6", 170.360, 1.593], ["M6", 170.360, 6.993], ["M6", 170.360, 12.393], ["M6", 170.360, 17.793],
  ["M6", 177.360, 1.593], ["M6", 177.360, 6.993], ["M6", 177.360, 12.393], ["M6", 177.360, 17.793],
  ["M6", 194.360, 1.593], ["M6", 194.360, 6.993], ["M6", 194.360, 12.393], ["M6", 194.360, 17.793],
  ["M6", 201.360, 1.593], ["M6", 201.360, 6.993], ["M6", 201.360, 12.393], ["M6", 201.360, 17.793],
  ["M6", 218.360, 1.593], ["M6", 218.360, 6.993], ["M6", 218.360, 12.393], ["M6", 218.360, 17.793],
  ["M6", 225.360, 1.593], ["M6", 225.360, 6.993], ["M6", 225.360, 12.393], ["M6", 225.360, 17.793],
  ["M6", 242.360, 1.593], ["M6", 242.360, 6.993], ["M6", 242.360, 12.393], ["M6", 242.360, 17.793],
  ["M6", 249.360, 1.593], ["M6", 249.360, 6.993], ["M6", 249.360, 12.393], ["M6", 249.360, 17.793],
  ["M6", 266.360, 1.593], ["M6", 266.360, 6.993], ["M6", 266.360, 12.393], ["M6", 266.360, 17.793],
  ["M6", 273.360, 1.593], ["M6", 273.360, 6.993], ["M6", 273.360, 12.393], ["M6", 273.360, 17.793],
  ["M6", 290.360, 1.593], ["M6", 290.360, 6.993], ["M6", 290.360, 12.393], ["M6", 290.360, 17.793],
  ["M6", 297.360, 1.593], ["M6", 297.360, 6.993], ["M6", 297.360, 12.393], ["M6", 297.360, 17.793],
  ["M6", 314.360, 1.593], ["M6", 314.360, 6.993], ["M6", 314.360, 12.393], ["M6", 314.360, 17.793],
  ["M6", 321.360, 1.593], ["M6", 321.360, 6.993], ["M6", 321.360, 12.393], ["M6", 321.360, 17.793],
  ["M6", 338.360, 1.593], ["M6", 338.360, 6.993], ["M6", 338.360, 12.393], ["M6", 338.360, 17.793],
  ["M6", 345.360, 1.593], ["M6", 345.360, 6.993], ["M6", 345.360, 12.393], ["M6", 345.360, 17.793],
]
