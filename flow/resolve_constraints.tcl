# Mode constraints with every value resolved

set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)
puts "resolved constraints: $level, mode $mode, reading [file tail $sdc]"

# Stop at a missing input
proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
  return $path
}

# Read the corners, slow and fast as the flow and sign-off time them
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner [readable $lib]
  }
}

# Read the routed level from its DEF, since this timer cannot read the
# router's database
foreach lef $::env(LEFS) {
  read_lef [readable $lef]
}
read_def [readable $::env(DEF)]
read_spef [readable $::env(SPEF)]

# Read the constraints on the built tree, so that each port delay takes the
# register nearest the mean clock arrival as its reference pin
set ::clock_tree_built 1
read_sdc [readable $sdc]
set_propagated_clock [all_clocks]

# Write them back with every object and value spelt out
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
  write_sdc -no_timestamp $out.written
  set handle [open $out.written]
  set text [read $handle]
  close $handle
  file delete $out.written

  # Name the driving cell without its library. The writer names the slow
  # corner's, which a session of the fast corner alone does not hold.
  set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]

  set handle [open $out w]
  puts $handle "# $level, mode $mode, resolved on the routed level"
  puts $handle "# from $sdc, at the corners $corners"
  puts -nonewline $handle $text
  close $handle
  puts "resolved constraints: wrote $out, $dropped driving cells without their library"
}

# Report the worst slack of each clock at each corner
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $ends 0] slack]]
}

set lines {}
set port_lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  foreach corner $corners {
    set setup [worst -path_delay max -scenes $corner -to [get_clocks $clock]]
    set hold [worst -path_delay min -scenes $corner -to [get_clocks $clock]]
    lappend lines "$clock at $corner: setup $setup, hold $hold"
  }
}

# Report each port's worst slack over the corners
set ports [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [concat [all_inputs] [all_outputs]]]
foreach port $ports {
  set setup [format %.3f [get_property $port slack_max]]
  set hold [format %.3f [get_property $port slack_min]]
  lappend port_lines "port [get_full_name $port]: setup $setup, hold $hold"
}
lappend lines "[llength $ports] ports, each with its worst setup and hold slack"

foreach line $lines {
  puts "resolved constraints: $line"
}
if {[info exists ::env(SLACK)]} {
  set handle [open $::env(SLACK) w]
  puts $handle [join [concat $lines $port_lines] "\n"]
  close $handle
}
