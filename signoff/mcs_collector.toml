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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power and IR drop
[power]
workload = "test=workload,seed=1"
