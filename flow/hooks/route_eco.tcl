# Hold ECO on the routed layout
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/hold_aim.tcl
source $::env(FLOW_DIR)/port_hold.tcl

# Extract the routed wires and read them into each corner by name, as the
# final report does, so that each round is timed as sign-off times it.
proc extract_routed_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
  }
}

proc eco_slack {name path} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]
    }
  }
  error "route ECO: no scene $name"
}

# Setup at the slow corner and hold at the fast one, reported together
proc report_eco_round {round added} {
  set setup [eco_slack slow max]
  set hold [eco_slack fast min]
  puts [format "report: route_eco round %d setup slow %.1f ps, hold fast %.1f ps (hold slow %.1f ps), %d cells added" \
    $round $setup $hold [eco_slack slow min] $added]
  return $hold
}

proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# The flow's detailed routing step sets no cells aside, so the barred cells
# are named here, as before the repair after detailed placement.
set_dont_use $::env(DONT_USE_CELLS)

# the router's own repair settings, where the level names them
set ::hold_repair_args {}
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}

set block [ord::get_db_block]
set margin $::env(ROUTED_HOLD_MARGIN)
set_propagated_clock [all_clocks]

# Where the level gives an allowance, pad the input ports' hold against an
# earlier launch than its own constraints give, and set the constraints back
# at the end (see port_hold.tcl).
set port_saved {}
if {[info exists ::env(PORT_HOLD_ALLOWANCE)] && $::env(PORT_HOLD_ALLOWANCE) > 0} {
  set port_saved [lower_port_min_delays $::env(PORT_HOLD_ALLOWANCE)]
}
extract_routed_wires
set hold [report_eco_round 0 0]
set added_total 0

# Route again the nets of every cell that was added, sized or moved since the
# snapshot, and return the number of cells added.
proc route_changed_nets {before} {
  set block [ord::get_db_block]
  set nets [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq $now} {
        continue
      }
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    return -1
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "report: route_eco routes [dict size $nets] nets again"
  detailed_route {*}$::all_args
  return $added
}

# Repair slew and capacitance on the extracted wires first, where the level
# asks for it. The repair after global routing works on estimated wires, and
# at the top it left the scan-enable tree, whose nets carry no timed path in
# either mode, over the slew limit once routed.
if {[info exists ::env(ROUTED_SLEW_REPAIR)] && $::env(ROUTED_SLEW_REPAIR)} {
  puts "report: route_eco slew violations before the repair: [sta::max_slew_violation_count]"
  unset_case_analysis [get_ports scan_en]
  puts "report: route_eco slew violations with scan_en free: [sta::max_slew_violation_count]"
  set before [placed_cells]
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  check_placement
  global_route -end_incremental
  set added [route_changed_nets $before]
  if {$added < 0} {
    puts "report: route_eco slew repair changed nothing"
  } else {
    puts "report: route_eco slew repair added $added cells"
    incr added_total $added
    extract_routed_wires
    set hold [report_eco_round 0 $added_total]
  }
}

# Each round pads hold on the extracted wires, legalizes, and routes again
# only the nets of the cells that were added, sized or moved.
for {set round 1} {$round <= 3 && $hold < $margin} {incr round} {
  set before [placed_cells]
  global_route -start_incremental
  repair_hold_aimed $margin
  detailed_placement
  check_placement
  global_route -end_incremental
  set added [route_changed_nets $before]
  if {$added < 0} {
    puts "report: route_eco round $round changed nothing"
    break
  }
  incr added_total $added
  extract_routed_wires
  set hold [report_eco_round $round $added_total]
}

if {[llength $port_saved]} {
  restore_port_min_delays $port_saved
  puts "report: route_eco input ports' minimum delays set back"
}
