# Hold repair at a trial margin

set margin $::env(MARGIN)
set pattern $::env(HOLD_BUFFERS)
puts "margin trial: $::env(LEVEL), hold repair at $margin ps on [file tail $::env(ODB)]"

# Stop at a missing input
proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
  return $path
}

# Read both corners, as the flow's repair does
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner [readable $lib]
  }
}
read_db [readable $::env(ODB)]
set_dont_use $::env(DONT_USE_CELLS)

# Time on placement wires, with the clock wires as M5, as the clock tree hook does
set ::clock_tree_built 1
read_sdc [readable $::env(SDC)]
set_propagated_clock [all_clocks]
source [readable $::env(RC_TCL)]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Count what a check of hold finds at a margin
proc hold_state {label} {
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $::margin]
  set below 0
  set scan 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr below
    }
    if {[string match */SI [get_full_name [get_property $end endpoint]]]} {
      incr scan
    }
  }
  puts [format "margin trial: %s: worst hold %.1f ps, %d endpoints below 0, %d below %s ps (%d of them scan inputs), %d hold buffers" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd min]] $below [llength $ends] $::margin $scan \
    [llength [get_cells -quiet $::pattern]]]
}
hold_state "as built"

# Take the hold buffers out and repair again at the trial margin
set buffers [get_cells -quiet $pattern]
if {![llength $buffers]} {
  puts "FAIL  no cell matches $pattern"
  exit 1
}
remove_buffers $buffers
estimate_parasitics -placement
set left [llength [get_cells -quiet $pattern]]
if {$left} {
  puts "FAIL  $left of [llength $buffers] hold buffers stay after their removal"
  exit 1
}
hold_state "without hold buffers"
repair_timing -hold -hold_margin $margin
hold_state "repaired at $margin ps"
puts "margin trial: $::env(LEVEL) takes [llength [get_cells -quiet $pattern]] hold buffers at $margin ps"
