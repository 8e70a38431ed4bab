# Multicast credit scheduler, slice partition, revision eco
include = "signoff/mcs_slice.limits.toml"
design = "$sources/designs/mcs_slice.json"

# The patched copy of the sources that make eco-sources writes
[vars]
sources = "build/eco/src"

# Function
# The bench, coverage and mutants run on the copy's RTL and bench, with the
# SRAM models of the base revision.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Frozen database and layout
# The ECO's start database, its [frozen] table, files, modes, port budgets,
# scan and power follow here.
