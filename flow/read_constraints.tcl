# Constraints read at one corner

set sdc $::env(SDC)
set corner $::env(CORNER)
puts "constraints: [file tail $sdc] at the $corner corner alone, libraries [llength $::env(LIBS)]"
if {![file readable $sdc]} {
  puts "FAIL  cannot read $sdc"
  exit 1
}

# Read the corner's libraries and the level's netlist
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Read the file; the hand-off's check fails on any message from here on
puts "constraints: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL  $sdc does not read at the $corner corner alone: $message"
  exit 1
}
puts "constraints: $sdc read at the $corner corner alone, [llength [all_clocks]] clocks"
