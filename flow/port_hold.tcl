# Hold repair of the input ports against an allowance

# Lower every input port's minimum delay by an allowance in ps, for hold
# repair alone, and return what to set back. At the top the port budgets
# count from the mean clock arrival at the registers, and the partitions'
# registers, which the top sees only as views, take that mean earlier than
# the top's own registers give it (see the top's configuration).
proc lower_port_min_delays {allowance} {
  set file $::env(RESULTS_DIR)/port_hold.sdc
  write_sdc $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set saved {}
  foreach line [split $text "\n"] {
    if {![string match "set_input_delay *" $line] || [string first " -min " $line] < 0} {
      continue
    }
    if {![regexp {^set_input_delay (\S+) (.*)$} $line -> value rest]} {
      error "port hold allowance: cannot lower '$line'"
    }
    # without -add_delay the new value takes the old one's place
    set rest [string map {" -add_delay" ""} $rest]
    lappend saved [list $value $rest]
    eval [list set_input_delay [expr {$value - $allowance}]] $rest
  }
  if {![llength $saved]} {
    error "port hold allowance: no input port has a minimum delay to lower"
  }
  puts "port hold allowance: [llength $saved] minimum input delays lowered by $allowance ps"
  return $saved
}

proc restore_port_min_delays {saved} {
  foreach entry $saved {
    lassign $entry value rest
    eval [list set_input_delay $value] $rest
  }
}
