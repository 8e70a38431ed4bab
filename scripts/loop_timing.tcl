# Setup slack of the slice's decision loop at SS on the routed slice
#
# The loop is every path from a register of u_decision to a register of
# u_decision. Its worst slack must reach LOOP_SLACK_MIN ps, the room that
# the aged-first revision needs in the loop. Reads LIBS, ODB, SDC, SPEF and
# writes the worst paths to OUT.

set failures 0
proc miss {text} {
  incr ::failures
  puts "FAIL  $text"
}

foreach name {LIBS ODB SDC SPEF OUT LOOP_SLACK_MIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not given"
    puts "loop timing: FAIL"
    exit 1
  }
}
foreach path [concat $::env(LIBS) [list $::env(ODB) $::env(SDC) $::env(SPEF)]] {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    puts "loop timing: FAIL"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set loop_registers {}
foreach reg [all_registers] {
  if {[string match "u_decision.*" [get_full_name $reg]]} {
    lappend loop_registers $reg
  }
}
puts "loop timing: [llength $loop_registers] registers of u_decision"
if {[llength $loop_registers] < 100} {
  miss "only [llength $loop_registers] registers of u_decision found, the loop is not where it should be"
  puts "loop timing: FAIL"
  exit 1
}

set paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  miss "no timed path from the loop's registers to the loop's registers"
  puts "loop timing: FAIL"
  exit 1
}
set path [lindex $paths 0]
set slack [expr {[sta::time_sta_ui [$path slack]]}]
set start [get_full_name [$path startpoint]]
set end [get_full_name [$path pin]]

file mkdir [file dirname $::env(OUT)]
set report [open $::env(OUT) w]
puts $report "# The decision loop's worst setup paths at SS, routed wires"
close $report
report_checks -from $loop_registers -to $loop_registers -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $::env(OUT)

puts [format "loop timing: worst setup slack %.1f ps, from %s to %s" $slack $start $end]
if {$slack < $::env(LOOP_SLACK_MIN)} {
  miss [format "the decision loop keeps %.1f ps at SS, where it needs %s ps" $slack $::env(LOOP_SLACK_MIN)]
}
if {$failures > 0} {
  puts "loop timing: FAIL"
  exit 1
}
puts "loop timing: PASS"
