# Hold repair to an exact aim

# The router's hold repair also pads endpoints that meet the margin only
# narrowly, up to a share of the area, unless the margin is below zero (the
# tools' notes, section "Hold repair"). Where a level sets HOLD_AIM_EXACT,
# the aim is taken into every clock's hold uncertainty instead, the repair
# runs just under a zero margin, and the uncertainty is set back
# afterwards, so that only the endpoints under the aim are padded.
set ::hold_aim_under 0.1

# Raise every clock's hold uncertainty by an aim in ps, and return what to
# set back.
proc raise_hold_uncertainty {aim} {
  set file $::env(RESULTS_DIR)/hold_aim.sdc
  write_sdc $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  set saved {}
  foreach line [split $text "\n"] {
    if {![string match "set_clock_uncertainty -hold *" $line]} {
      continue
    }
    if {![regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line -> value clock]} {
      error "hold aim: cannot raise '$line'"
    }
    lappend saved $clock $value
    set_clock_uncertainty -hold [expr {$value + $aim + $::hold_aim_under}] [get_clocks $clock]
  }
  if {![llength $saved]} {
    error "hold aim: no clock has a hold uncertainty to raise"
  }
  return $saved
}

proc restore_hold_uncertainty {saved} {
  foreach {clock value} $saved {
    set_clock_uncertainty -hold $value [get_clocks $clock]
  }
}

# Repair setup and hold as the flow's helper does, with hold aimed exactly
# at HOLD_SLACK_MARGIN where the level asks for it
proc repair_timing_aimed {} {
  if {![info exists ::env(HOLD_AIM_EXACT)] || !$::env(HOLD_AIM_EXACT)} {
    repair_timing_helper
    return
  }
  set aim $::env(HOLD_SLACK_MARGIN)
  set saved [raise_hold_uncertainty $aim]
  set ::env(HOLD_SLACK_MARGIN) [expr {-$::hold_aim_under}]
  repair_timing_helper
  set ::env(HOLD_SLACK_MARGIN) $aim
  restore_hold_uncertainty $saved
  puts "hold aim: repaired to $aim ps past the uncertainty"
}

# Pad hold alone to an aim in ps
proc repair_hold_aimed {aim} {
  set extra [expr {[info exists ::hold_repair_args] ? $::hold_repair_args : {}}]
  if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
    lappend extra -setup_margin $::env(HOLD_SETUP_MARGIN)
  }
  if {![info exists ::env(HOLD_AIM_EXACT)] || !$::env(HOLD_AIM_EXACT)} {
    repair_timing -hold -hold_margin $aim {*}$extra
    return
  }
  set saved [raise_hold_uncertainty $aim]
  repair_timing -hold -hold_margin [expr {-$::hold_aim_under}] {*}$extra
  restore_hold_uncertainty $saved
}
