# Aged-first ECO of the routed slice

# The patch cuts in at nets that the base revision keeps by name, each with
# one driver (the slot order, or the eligible and pick nets), and reads the
# registers' outputs. New cells go in unplaced rows only; every other cell is
# locked while they are legalized, and only the nets whose pins changed are
# routed again.

# The flow's fill step has loaded the base database with both corners; the
# patch is timed with propagated clocks on extracted wires.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# The flow sources this inside a procedure: what the procedures below share
# is global.
global block db eco_dir patch_cells patch_nets patch_net_names kept_nets
set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Escape the brackets of a register or net name as the database holds them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Master, place and orientation of every cell, the physical-only ones apart
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [physical_only [$inst getMaster]]]
  }
  return $cells
}

# The pins of every net, with the master and place of each pin's cell, so
# that a net whose pins changed or moved shows up as different
proc net_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Cells added, removed, resized and moved against the base, logic and fill apart
proc count_changes {base} {
  set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 fill_added 0 fill_removed 0]
  set now [cell_snapshot]
  dict for {name entry} $now {
    lassign $entry master location orient physical
    if {![dict exists $base $name]} {
      dict incr counts [expr {$physical ? "fill_added" : "cells_added"}]
      continue
    }
    lassign [dict get $base $name] base_master base_location base_orient
    if {$physical} {
      continue
    }
    if {$master ne $base_master} {
      dict incr counts cells_resized
    }
    if {$location ne $base_location || $orient ne $base_orient} {
      dict incr counts cells_moved
    }
  }
  dict for {name entry} $base {
    if {![dict exists $now $name]} {
      dict incr counts [expr {[lindex $entry 3] ? "fill_removed" : "cells_removed"}]
    }
  }
  return $counts
}

proc existing_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: the base has no net $name, which the patch reads or cuts; the base must keep it by name through layout"
  }
  return $net
}

proc existing_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: the base has no register $name"
  }
  return $inst
}

# The one cell output that drives a net
proc driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    error "eco: [$net getName] has [llength $drivers] cell drivers, where the ECO needs exactly one"
  }
  return [lindex $drivers 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

# A net of the patch: an existing one given as an object, or a new one by name
proc patch_net {name} {
  if {[dict exists $::patch_nets $name]} {
    return [dict get $::patch_nets $name]
  }
  set net [odb::dbNet_create $::block [db_name $name]]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  dict set ::patch_nets $name $net
  return $net
}

# Make one cell of the patch and connect its pins (pairs of pin and net).
proc patch_cell {name master_name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend ::patch_cells $inst
  return $inst
}

# The net of a port's buffer tree, in the port's polarity, with a load
# nearest a point
proc nearest_tree_net {port point} {
  lassign $point px py
  set best ""
  set distance 0
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        continue
      }
      lassign [$inst getLocation] x y
      set here [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $here < $distance} {
        set best $net
        set distance $here
      }
    }
  }
  return $best
}

# Setup at SS and hold at FF (and the other two) on freshly extracted wires
proc measure {round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::eco_dir/round$round.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set figures [dict create]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    dict set figures setup_tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    dict set figures hold_tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  }
  set timing $::eco_dir/round${round}_timing.txt
  set handle [open $timing w]
  puts $handle "# Worst paths after ECO round $round: setup at slow, hold at fast"
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
  set cut_pins [get_pins -quiet {eco_pick_*/Y eco_ahead_*/Y}]
  if {[llength $cut_pins]} {
    report_checks -path_delay max -scenes slow -through $cut_pins -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 >> $timing
  }
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
  set flop_pins [get_pins -quiet {eco_aged_reset_*/Y eco_aged_next_*/Y}]
  if {[llength $flop_pins]} {
    report_checks -path_delay min -scenes fast -through $flop_pins -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 >> $timing
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing
  return $figures
}

# Report one round: its own changes, the counts against the base and its
# timing, setup at SS and hold at FF together.
proc report_round {round what counts changes figures nets} {
  puts [format "eco: round %d (%s): %d cells added, %d resized, %d moved, %d removed in the round; %d nets routed again" \
    $round $what [dict get $changes cells_added] [dict get $changes cells_resized] [dict get $changes cells_moved] \
    [dict get $changes cells_removed] [llength $nets]]
  puts [format "eco: round %d against the base: %d cells added, %d moved, %d resized, %d removed" \
    $round [dict get $counts cells_added] [dict get $counts cells_moved] [dict get $counts cells_resized] \
    [dict get $counts cells_removed]]
  puts [format "eco: round %d setup %.1f ps at SS (TNS %.1f), hold %.1f ps at FF (TNS %.1f); hold %.1f ps at SS, setup %.1f ps at FF" \
    $round [dict get $figures setup_slow] [dict get $figures setup_tns_slow] [dict get $figures hold_fast] \
    [dict get $figures hold_tns_fast] [dict get $figures hold_slow] [dict get $figures setup_fast]]
  set fields [list "\"round\": $round" "\"what\": \"$what\"" "\"nets_rerouted\": [llength $nets]"]
  foreach key {cells_added cells_removed cells_resized cells_moved} {
    lappend fields "\"$key\": [dict get $counts $key]" "\"round_$key\": [dict get $changes $key]"
  }
  dict for {key value} $figures {
    lappend fields [format {"%s_ps": %.1f} $key $value]
  }
  set handle [open $::eco_dir/round$round.json w]
  puts $handle "{[join $fields {, }]}"
  close $handle
}

# Legalize the cells that are not locked, every other cell locked in place.
proc place_patch {} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && [lsearch -exact $::patch_cells $inst] < 0} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
}

# Route the changed nets again from fresh guides; the rest keep their wires.
proc route_changed {nets} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::eco_dir/route_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  if {$violations} {
    error "eco: detailed routing left $violations violations ($report)"
  }
}

set base_cells [cell_snapshot]
set base_nets [net_snapshot]
set patch_cells {}
set patch_nets [dict create]

# routing layers and the tracks held back, as the flow has them
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Take the fill out, to be put back where no new cell lands.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- round 1

# The patch takes one of two forms, by the nets that the base keeps. Where
# the loop ranks the slots by a matrix of the pointer alone (ahead), the
# patch drives that matrix anew from both pointers and head_aged, all of
# them registers, and the late path gains nothing; it reads eligible for the
# aged pointer alone. Otherwise it cuts in at the eligible and pick nets and
# puts the aged pick ahead of each pick.
set slots 4
if {[$block findNet [db_name "u_decision.ahead\[1\]"]] ne "NULL"} {
  set form order
  puts "eco: the base keeps the slot order, so the patch drives it anew"
} else {
  set form pick
  puts "eco: the base keeps no slot order, so the patch cuts in at the eligible and pick nets"
}

# The base's flow may hold the nets that the patch reads or cuts as
# dont_touch; they are freed for the edits and held again once the patch is
# in.
set kept_nets {}
proc free_net {net} {
  if {[$net isDoNotTouch]} {
    lappend ::kept_nets $net
    $net setDoNotTouch 0
  }
}

# Cut a kept net: its driver, and in the slot order the readers that use
# the driver's value rather than the kept one, go to a net of the new name,
# and the patch then drives the kept net for its other readers. Where the
# driver is a register, the net keeps the register and takes the new name,
# and the readers of the kept value move to a net of the kept name. In the
# slot order both cases arise: a bit can be a pointer register's own output,
# and the other bits may be computed from it or from each other.
proc cut_driver {net new_name {sort_readers 0}} {
  free_net $net
  set base_driver [driver $net]
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm [expr {$sort_readers ? [driver_use $iterm] : "kept"}]
    }
  }
  set kept_name [$net getName]
  set kept_net $net
  if {[[$base_driver getInst] findITerm CLK] eq "NULL"} {
    set moving driver
    set driver_net [patch_net $new_name]
    $base_driver disconnect
    $base_driver connect $driver_net
  } else {
    set moving kept
    $net rename [db_name $new_name]
    dict set ::patch_nets $new_name $net
    set driver_net $net
    set kept_net [odb::dbNet_create $::block $kept_name]
  }
  set moved 0
  foreach {iterm use} $readers {
    if {$use eq $moving} {
      $iterm disconnect
      $iterm connect [expr {$use eq "driver" ? $driver_net : $kept_net}]
      incr moved
    }
  }
  if {$moving eq "kept"} {
    puts "eco: $kept_name is a register's output; $moved of its readers use the kept value and move to the patch"
  } elseif {$moved} {
    puts "eco: $moved readers of $kept_name use its driver's value and move with the driver"
  }
  return $kept_net
}

# Tell how a reader of a kept order bit uses it, by where its outputs lead
# through logic: as its driver's value (the rotating order or the pointer)
# where they reach only the order's nets, scan inputs and the pointer's own
# data inputs, and as the kept value where they reach anything else, such as
# the other registers that the pick steers. The pick also steers the
# pointer, so reaching its data inputs as well decides nothing; the proof
# against the patched RTL judges the outcome.
proc driver_use {reader} {
  set seen [dict create]
  set queue [list $reader]
  set uses {}
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock]} {
      set pointer [string match {u_decision.pointer\\\[*} [$cell getName]]
      lappend uses [expr {$pin eq "SI" || ($pointer && $pin eq "D") ? "driver" : "kept"}]
      continue
    }
    foreach output [$cell getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[regexp {^u_decision\.(rotating_)?ahead\\\[} [$net getName]]} {
        lappend uses driver
        continue
      }
      if {[llength [$net getBTerms]] || [string match u_decision.* [$net getName]]} {
        lappend uses kept
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $seen $load]} {
          dict set seen $load 1
          lappend queue $load
        }
      }
    }
  }
  return [expr {"kept" in $uses ? "kept" : "driver"}]
}

for {set slot 0} {$slot < $slots} {incr slot} {
  set eligible [existing_net "u_decision.eligible\[$slot\]"]
  set head_aged [existing_inst "g_slot\[$slot\].u_slot.head_aged\$_SDFF_PP0_"]
  dict set patch_nets eligible$slot $eligible
  dict set patch_nets head_aged_n$slot [pin_net $head_aged QN]
  free_net $eligible
  if {$form eq "pick"} {
    set pick [existing_net "u_decision.pick\[$slot\]"]
    dict set patch_nets pick$slot $pick
    cut_driver $pick "u_decision.rotating_pick\[$slot\]"
    continue
  }

  # ahead[slot][other], bit slot * 4 + other, is set where other ranks first.
  for {set other 0} {$other < $slots} {incr other} {
    if {$other != $slot} {
      set bit [expr {$slot * $slots + $other}]
      set ahead [existing_net "u_decision.ahead\[$bit\]"]
      dict set patch_nets ahead$bit [cut_driver $ahead "u_decision.rotating_ahead\[$bit\]" 1]
    }
  }
}

# The aged pointer's flops join the clock leaves and scan enables of the
# rotating pointer's.
set pointer_flops {}
for {set bit 0} {$bit < 2} {incr bit} {
  set flop [existing_inst "u_decision.pointer\[$bit\]\$_SDFFE_PP0P_"]
  lappend pointer_flops $flop
  dict set patch_nets clock$bit [pin_net $flop CLK]
  dict set patch_nets scan_enable$bit [pin_net $flop SE]
  dict set patch_nets pointer_d$bit [pin_net $flop D]
}
set reset [nearest_tree_net core_rst_n [[lindex $pointer_flops 0] getLocation]]
dict set patch_nets reset $reset
puts "eco: clock leaves [[dict get $patch_nets clock0] getName] and [[dict get $patch_nets clock1] getName], reset from [$reset getName]"

# Splice the two flops into the scan chain just ahead of pointer[0]:
# chain input, aged_pointer[0], aged_pointer[1], pointer[0]. Each flop
# inverts, so the chain keeps its polarity.
set chain_next [lindex $pointer_flops 0]
set chain_in [pin_net $chain_next SI]
dict set patch_nets chain_in $chain_in
[$chain_next findITerm SI] disconnect

# aged pointer decode, from the flops' complement outputs
for {set bit 0} {$bit < 2} {incr bit} {
  patch_cell "eco_aged_pointer_$bit" INVx1_ASAP7_75t_R \
    [list A "u_decision.aged_pointer_n\[$bit\]" Y "u_decision.aged_pointer_q\[$bit\]"]
}
set decode_inputs {
  0 {u_decision.aged_pointer_q[0] u_decision.aged_pointer_q[1]}
  1 {u_decision.aged_pointer_n[0] u_decision.aged_pointer_q[1]}
  2 {u_decision.aged_pointer_q[0] u_decision.aged_pointer_n[1]}
  3 {u_decision.aged_pointer_n[0] u_decision.aged_pointer_n[1]}
}
foreach {value inputs} $decode_inputs {
  lassign $inputs first second
  patch_cell "eco_aged_at_$value" NOR2x1_ASAP7_75t_R [list A $first B $second Y "u_decision.aged_at\[$value\]"]
  patch_cell "eco_aged_not_at_$value" OR2x2_ASAP7_75t_R [list A $first B $second Y "u_decision.aged_not_at\[$value\]"]
}
for {set slot 0} {$slot < $slots} {incr slot} {
  patch_cell "eco_head_aged_$slot" INVx1_ASAP7_75t_R [list A head_aged_n$slot Y "u_decision.head_aged\[$slot\]"]
}

if {$form eq "order"} {
  # Other ranks ahead of slot when only other is aged, by the rotating order
  # when neither is, and by the aged order when both are. In the aged order
  # other ranks first where the aged pointer lies in (slot, other], counted
  # round the four slots.
  patch_cell eco_aged_odd XOR2x1_ASAP7_75t_R \
    [list A "u_decision.aged_pointer_q\[0\]" B "u_decision.aged_pointer_q\[1\]" Y u_decision.aged_odd]
  patch_cell eco_aged_even XNOR2x1_ASAP7_75t_R \
    [list A "u_decision.aged_pointer_q\[0\]" B "u_decision.aged_pointer_q\[1\]" Y u_decision.aged_even]
  set middles [list u_decision.aged_odd "u_decision.aged_pointer_q\[1\]" u_decision.aged_even \
    "u_decision.aged_pointer_n\[1\]"]
  for {set slot 0} {$slot < $slots} {incr slot} {
    for {set other 0} {$other < $slots} {incr other} {
      if {$other == $slot} {
        continue
      }
      set bit [expr {$slot * $slots + $other}]
      switch [expr {($other - $slot + $slots) % $slots}] {
        1 {set aged_order "u_decision.aged_at\[$other\]"}
        2 {set aged_order [lindex $middles $slot]}
        3 {set aged_order "u_decision.aged_not_at\[$slot\]"}
      }
      patch_cell "eco_aged_ahead_$bit" OR2x2_ASAP7_75t_R \
        [list A head_aged_n$slot B $aged_order Y "u_decision.aged_ahead\[$bit\]"]
      patch_cell "eco_ahead_$bit" AO32x2_ASAP7_75t_R \
        [list A1 head_aged_n$other A2 head_aged_n$slot A3 "u_decision.rotating_ahead\[$bit\]" \
          B1 "u_decision.head_aged\[$other\]" B2 "u_decision.aged_ahead\[$bit\]" Y ahead$bit]
    }
  }

  # Where a head is aged and eligible, the pick is aged and the rotating
  # pointer's next value, at its flops' data inputs, is also the aged
  # pointer's; it is 0 in reset, as the held value is then.
  set halves {low {0 1} high {2 3}}
  foreach {half pair} $halves {
    lassign $pair first second
    patch_cell "eco_aged_$half" AO22x2_ASAP7_75t_R \
      [list A1 eligible$first A2 "u_decision.head_aged\[$first\]" B1 eligible$second B2 "u_decision.head_aged\[$second\]" \
        Y "u_decision.aged_$half"]
  }
  patch_cell eco_any_aged OR2x2_ASAP7_75t_R [list A u_decision.aged_low B u_decision.aged_high Y u_decision.any_aged]
  patch_cell eco_no_aged INVx1_ASAP7_75t_R [list A u_decision.any_aged Y u_decision.no_aged]
  for {set bit 0} {$bit < 2} {incr bit} {
    patch_cell "eco_aged_hold_$bit" AND2x2_ASAP7_75t_R \
      [list A reset B "u_decision.aged_pointer_q\[$bit\]" Y "u_decision.aged_pointer_held\[$bit\]"]
    patch_cell "eco_aged_next_$bit" AO22x2_ASAP7_75t_R \
      [list A1 u_decision.any_aged A2 pointer_d$bit B1 u_decision.no_aged B2 "u_decision.aged_pointer_held\[$bit\]" \
        Y "u_decision.aged_pointer_d\[$bit\]"]
  }
} else {
  # The late eligible nets go through the fewest levels: every term of the
  # pointer and head_aged registers is formed ahead of them, and the cells
  # on the loop are SLVT, as synthesis chose for the base pick.

  # First aged slot from the aged pointer. Slot s is blocked by an aged s+3
  # unless the pointer is at s, by an aged s+2 with the pointer at s+1 or s+2,
  # and by an aged s+1 with the pointer at s+1.
  for {set slot 0} {$slot < $slots} {incr slot} {
    set next1 [expr {($slot + 1) % $slots}]
    set next2 [expr {($slot + 2) % $slots}]
    set next3 [expr {($slot + 3) % $slots}]
    patch_cell "eco_aged_away_$slot" NOR2x1_ASAP7_75t_R \
      [list A "u_decision.aged_at\[$next1\]" B "u_decision.aged_at\[$next2\]" Y "u_decision.aged_away\[$slot\]"]
    patch_cell "eco_aged_guard3_$slot" NOR2x1_ASAP7_75t_R \
      [list A head_aged_n$next3 B "u_decision.aged_at\[$slot\]" Y "u_decision.aged_guard3\[$slot\]"]
    patch_cell "eco_aged_guard2_$slot" NOR2x1_ASAP7_75t_R \
      [list A head_aged_n$next2 B "u_decision.aged_away\[$slot\]" Y "u_decision.aged_guard2\[$slot\]"]
    patch_cell "eco_aged_guard1_$slot" NOR2x1_ASAP7_75t_R \
      [list A head_aged_n$next1 B "u_decision.aged_not_at\[$next1\]" Y "u_decision.aged_guard1\[$slot\]"]
    patch_cell "eco_aged_blocked_$slot" AO222x2_ASAP7_75t_SL \
      [list A1 eligible$next3 A2 "u_decision.aged_guard3\[$slot\]" B1 eligible$next2 B2 "u_decision.aged_guard2\[$slot\]" \
        C1 eligible$next1 C2 "u_decision.aged_guard1\[$slot\]" Y "u_decision.aged_blocked\[$slot\]"]
    patch_cell "eco_aged_n_$slot" NAND2x1_ASAP7_75t_SL \
      [list A eligible$slot B "u_decision.head_aged\[$slot\]" Y "u_decision.aged_n\[$slot\]"]
    patch_cell "eco_aged_pick_$slot" NOR2x1_ASAP7_75t_SL \
      [list A "u_decision.aged_blocked\[$slot\]" B "u_decision.aged_n\[$slot\]" Y "u_decision.aged_pick\[$slot\]"]
  }

  # No aged candidate among slots 0 and 1, and among 2 and 3
  set halves {low {0 1} high {2 3}}
  foreach {half pair} $halves {
    lassign $pair first second
    patch_cell "eco_none_aged_$half" AOI22x1_ASAP7_75t_SL \
      [list A1 eligible$first A2 "u_decision.head_aged\[$first\]" B1 eligible$second B2 "u_decision.head_aged\[$second\]" \
        Y "u_decision.none_aged_$half"]
  }

  # An aged pick implies an aged candidate, so the choice is an AND-OR.
  for {set slot 0} {$slot < $slots} {incr slot} {
    patch_cell "eco_pick_$slot" AO31x2_ASAP7_75t_SL \
      [list A1 "u_decision.rotating_pick\[$slot\]" A2 u_decision.none_aged_low A3 u_decision.none_aged_high \
        B "u_decision.aged_pick\[$slot\]" Y pick$slot]
  }

  # Next aged pointer: the slot after the aged pick, or held; reset to 0.
  patch_cell eco_no_aged AND2x2_ASAP7_75t_R [list A u_decision.none_aged_low B u_decision.none_aged_high Y u_decision.no_aged]
  set pick_bits {0 {0 2} 1 {1 2}}
  foreach {bit slots_of_bit} $pick_bits {
    lassign $slots_of_bit first second
    patch_cell "eco_aged_next_$bit" AO211x2_ASAP7_75t_R \
      [list A1 u_decision.no_aged A2 "u_decision.aged_pointer_q\[$bit\]" B "u_decision.aged_pick\[$first\]" \
        C "u_decision.aged_pick\[$second\]" Y "u_decision.aged_pointer_next\[$bit\]"]
    patch_cell "eco_aged_reset_$bit" AND2x2_ASAP7_75t_R \
      [list A reset B "u_decision.aged_pointer_next\[$bit\]" Y "u_decision.aged_pointer_d\[$bit\]"]
  }
}
set scan_in {0 chain_in 1 {u_decision.aged_pointer_n[0]}}
set anchors [dict create]
foreach {bit scan_net} $scan_in {
  set flop [patch_cell "u_decision.aged_pointer\[$bit\]\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_R \
    [list CLK clock$bit D "u_decision.aged_pointer_d\[$bit\]" SE scan_enable$bit SI $scan_net \
      QN "u_decision.aged_pointer_n\[$bit\]"]]
  dict set anchors $flop [lindex $pointer_flops $bit]
}
[$chain_next findITerm SI] connect [patch_net "u_decision.aged_pointer_n\[1\]"]
global_connect
foreach net $kept_nets {
  $net setDoNotTouch 1
}

set patch_net_names {}
dict for {key net} $patch_nets {
  lappend patch_net_names [$net getName]
}
puts "eco: [llength $patch_cells] cells and [dict size $patch_nets] nets in the patch"

# Start each new cell at the centre of the existing cells that share its
# nets, the flops at their pointer flop, and let the legalizer find sites.
set placed_before {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed_before $inst 1
  }
}
foreach inst $patch_cells {
  set xs {}
  set ys {}
  if {[dict exists $anchors $inst]} {
    lassign [[dict get $anchors $inst] getLocation] x y
    lappend xs $x
    lappend ys $y
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $placed_before $neighbour] && ![physical_only [$neighbour getMaster]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {![llength $xs]} {
    lassign [[lindex $pointer_flops 0] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
place_patch
set round1_nets [changed_nets $base_nets]
route_changed $round1_nets

set counts [count_changes $base_cells]
set figures [measure 1]
report_round 1 "aged-first pick" $counts $counts $figures $round1_nets
set routed_nets $round1_nets

# ---------------------------------------------------------------- rounds 2+

# Each later round sizes and buffers the patch's own cells and nets alone:
# every other cell and net is dont_touch while repair runs.
set rounds 1
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_target $::env(ECO_SETUP_TARGET)
while {([dict get $figures setup_slow] < $setup_target || [dict get $figures hold_fast] < 0 || [dict get $figures hold_slow] < 0)
       && $rounds < $::env(ECO_MAX_ROUNDS)} {
  incr rounds
  set touched [dict create]
  foreach inst $patch_cells {
    dict set touched [$inst getName] 1
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $touched [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set patch_net_set [dict create]
  foreach name $patch_net_names {
    dict set patch_net_set $name 1
  }
  set held_nets {}
  set freed_nets {}
  foreach net [$block getNets] {
    set own [dict exists $patch_net_set [$net getName]]
    if {!$own && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    } elseif {$own && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed_nets $net
    }
  }

  set before [net_snapshot]
  set round_cells [cell_snapshot]
  set insts_before [dict create]
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin [expr {$setup_target + $setup_margin}] -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  foreach inst [$block getInsts] {
    if {![dict exists $insts_before [$inst getName]]} {
      lappend patch_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend patch_net_names [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach net $freed_nets {
    $net setDoNotTouch 1
  }
  global_connect
  place_patch
  set nets [changed_nets $before]
  route_changed $nets
  set routed_nets [lsort -unique [concat $routed_nets $nets]]

  set changes [count_changes $round_cells]
  set counts [count_changes $base_cells]
  set figures [measure $rounds]
  report_round $rounds "sizing and buffering of the patch" $counts $changes $figures $nets
}

# ---------------------------------------------------------------- fill

# Put back every filler that no new cell overlaps, then fill what is left.
set taken {}
foreach inst $patch_cells {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach entry $fill {
  lassign $entry name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  set free 1
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

set counts [count_changes $base_cells]
puts [format "eco: fill: %d of %d fillers put back, %d new" $restored [llength $fill] [dict get $counts fill_added]]
puts [format "eco: all %d rounds: %d cells added, %d moved, %d resized, %d removed; %d nets routed again" \
  $rounds [dict get $counts cells_added] [dict get $counts cells_moved] [dict get $counts cells_resized] \
  [dict get $counts cells_removed] [llength $routed_nets]]
dict for {name entry} $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![lindex $entry 3] && ([$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 2])} {
    puts "eco: moved $name from [lindex $entry 1] to [$inst getLocation]"
  }
}
set fields [list "\"rounds\": $rounds" "\"nets_rerouted\": [llength $routed_nets]"]
dict for {key value} $counts {
  lappend fields "\"$key\": $value"
}
set handle [open $eco_dir/eco_counts.json w]
puts $handle "{[join $fields {, }]}"
close $handle
set handle [open $eco_dir/patch_cells.txt w]
foreach inst $patch_cells {
  puts $handle "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $handle

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
