# Scan hops and hold buffers

# Stop at a missing input
proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
  return $path
}

foreach name {SLOW_LIBS FAST_LIBS ODB SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not given"
    exit 1
  }
}

# Read both corners, as the flow does, and judge the fast one, on extracted
# wires where a SPEF is given
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner [readable $lib]
  }
}
read_db [readable $::env(ODB)]
set ::clock_tree_built 1
read_sdc [readable $::env(SDC)]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [readable $::env(SPEF)]
  }
  set wires "extracted wires"
} else {
  source [readable $::env(RC_TCL)]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimates"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "scan hops: [file tail $::env(ODB)] on $wires"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the cell that drives a clock pin, and the first clock gate above it
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [list [$net getName] port]
  }
  set leaf [[$driver getInst] getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list $leaf [$cell getName]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq ""} {
      break
    }
  }
  return [list $leaf ungated]
}

proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return {0 0}
  }
  return [list $early $late]
}

# Walk back from each scan input to the cell that launches it
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set hops {}
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  set hold 0
  set other 0
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} {
      set source $cell
      break
    }
    if {![is_buffer $cell]} {
      set source "cell [$cell getName]"
      break
    }
    if {[string match hold* [$cell getName]]} {
      incr hold
    } else {
      incr other
    }
    set net [[$cell findITerm A] getNet]
  }
  lappend hops [list $flop $source $hold $other]
}

# Hold at every scan input
set si_pins [lmap flop $flops {get_pins "[$flop getName]/SI"}]
set slack_of [dict create]
set margin_of [dict create]
set required_of [dict create]
set crpr_of [dict create]
foreach end [find_timing_paths -path_delay min -scenes fast -to $si_pins -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e3] {
  set pin [get_full_name [$end pin]]
  dict set slack_of $pin [sta::time_sta_ui [$end slack]]
  dict set margin_of $pin [sta::time_sta_ui [$end margin]]
  dict set required_of $pin [sta::time_sta_ui [$end data_required_time]]
  dict set crpr_of $pin [sta::time_sta_ui [$end check_crpr]]
}

# one row a hop
set handle [open $::env(OUT) w]
puts $handle "capture\tlaunch\thold_buffers\tother_buffers\tlaunch_leaf\tlaunch_gate\tcapture_leaf\tcapture_gate\tlaunch_early_ps\tcapture_late_ps\tcrpr_ps\tskew_ps\tdistance_um\thold_time_ps\tneed_ps\tslack_ps"
set kinds [dict create]
set buffered 0
set buffers 0
foreach hop $hops {
  lassign $hop flop source hold other
  set name [$flop getName]
  set si [get_full_name [get_pins $name/SI]]
  lassign [clock_leaf $flop] capture_leaf capture_gate
  lassign [arrival [get_pins $name/CLK]] -> capture_late
  if {[string match port* $source] || [string match cell* $source] || $source eq ""} {
    set launch_name [expr {$source eq "" ? "none" : $source}]
    lassign {- - - - - -} launch_leaf launch_gate launch_early distance need skew
  } else {
    set launch_name [$source getName]
    lassign [clock_leaf $source] launch_leaf launch_gate
    lassign [arrival [get_pins $launch_name/CLK]] launch_early
    lassign [$source getLocation] x0 y0
    lassign [$flop getLocation] x1 y1
    set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    set need "-"
    set skew "-"
    if {[dict exists $required_of $si]} {
      set need [format %.1f [expr {[dict get $required_of $si] - $launch_early}]]
      set skew [format %.1f [expr {$capture_late - $launch_early + [dict get $crpr_of $si]}]]
    }
    if {$launch_leaf eq $capture_leaf} {
      set kind "same leaf"
    } elseif {$launch_gate eq $capture_gate} {
      set kind [expr {$launch_gate eq "ungated" ? "ungated leaves" : "leaves of one gate"}]
    } else {
      set kind "across gates"
    }
    dict incr kinds "$kind hops"
    if {$hold} {
      dict incr kinds "$kind hops with hold buffers"
      dict incr kinds "$kind hold buffers" $hold
    }
  }
  if {$hold} {
    incr buffered
    incr buffers $hold
  }
  set slack [expr {[dict exists $slack_of $si] ? [format %.1f [dict get $slack_of $si]] : "-"}]
  set hold_time [expr {[dict exists $margin_of $si] ? [format %.1f [dict get $margin_of $si]] : "-"}]
  puts $handle [join [list $name $launch_name $hold $other $launch_leaf $launch_gate $capture_leaf $capture_gate \
    $launch_early $capture_late [expr {[dict exists $crpr_of $si] ? [format %.1f [dict get $crpr_of $si]] : "-"}] $skew $distance $hold_time $need $slack] "\t"]
}
close $handle
puts "scan hops: [llength $hops] scan inputs, $buffered of them behind $buffers hold buffers"
foreach kind {"same leaf" "ungated leaves" "leaves of one gate" "across gates"} {
  set total [expr {[dict exists $kinds "$kind hops"] ? [dict get $kinds "$kind hops"] : 0}]
  set with [expr {[dict exists $kinds "$kind hops with hold buffers"] ? [dict get $kinds "$kind hops with hold buffers"] : 0}]
  set count [expr {[dict exists $kinds "$kind hold buffers"] ? [dict get $kinds "$kind hold buffers"] : 0}]
  puts [format "scan hops: %-18s %5d hops, %5d with hold buffers, %5d hold buffers" $kind $total $with $count]
}

# Class each hold buffer by the pins that its chain of buffers ends at
set classes [dict create scan 0 data 0 other 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set frontier [list [[$inst findITerm Y] getNet]]
  set sinks {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $cell] && [[$cell findITerm Y] getNet] ne "NULL"} {
        lappend frontier [[$cell findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
        lappend sinks [expr {$pin eq "SI" ? "scan" : "data"}]
      } else {
        lappend sinks other
      }
    }
  }
  if {"scan" in $sinks && [llength [lsort -unique $sinks]] == 1} {
    dict incr classes scan
  } elseif {"data" in $sinks && [llength [lsort -unique $sinks]] == 1} {
    dict incr classes data
  } else {
    dict incr classes other
  }
}
puts "scan hops: hold buffers ending at scan inputs [dict get $classes scan], at data inputs [dict get $classes data], elsewhere [dict get $classes other]"
puts "scan hops: rows written to $::env(OUT)"
