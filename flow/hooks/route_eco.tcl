# Hold ECO on the routed layout
source $::env(FLOW_DIR)/report_stage.tcl
source $::env(FLOW_DIR)/hold_aim.tcl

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
extract_routed_wires
set hold [report_eco_round 0 0]
set added_total 0

# Each round pads hold on the extracted wires, legalizes, and routes again
# only the nets of the cells that were added, sized or moved.
for {set round 1} {$round <= 3 && $hold < $margin} {incr round} {
  set before [placed_cells]
  global_route -start_incremental
  repair_hold_aimed $margin
  detailed_placement
  check_placement
  global_route -end_incremental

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
    puts "report: route_eco round $round changed nothing"
    break
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "report: route_eco round $round routes [dict size $nets] nets again"
  detailed_route {*}$::all_args

  incr added_total $added
  extract_routed_wires
  set hold [report_eco_round $round $added_total]
}
