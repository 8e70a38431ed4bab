# Scan stitch by placement

# Chains run from scan_in to scan_out through the scan flops in serpentine
# order over bands of rows, starting with the flop nearest the chain's input
# and ending with the one nearest its output, so that the port paths stay
# short. A partition has one chain. The top has eight:
# 0 to 3 through the top's own flops under slice s and then the slice's
# chain, 4 through the collector, 5 and 6 through the rest of the top's
# core flops, west and east, and 7 through the ring_clk flops alone.
# The clock tree stage stitches each chain again in clock tree order, with
# the same flops and ends (scan_reorder.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Hooks run inside a procedure, so what the procedures below share is global.
set ::scan_band_height [expr {round(5.4 * $dbu)}]
set ::scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Follow a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order instances in serpentine fashion over bands of rows.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::scan_band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# The centre of a port or an instance pin.
proc centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop nearest a point.
proc nearest {flops point} {
  lassign $point px py
  set best ""
  set distance 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set here [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $here < $distance} {
      set best $flop
      set distance $here
    }
  }
  return $best
}

# Order a chain's flops between its input and its output.
proc chain_order {flops start end} {
  if {[llength $flops] < 3} {
    return [serpentine $flops]
  }
  set first [nearest $flops $start]
  set rest [lsearch -all -inline -not -exact $flops $first]
  set last [nearest $rest $end]
  set rest [lsearch -all -inline -not -exact $rest $last]
  return [concat [list $first] [serpentine $rest] [list $last]]
}

# The net on an output pin, made if the pin drives nothing yet.
proc output_net {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Cut a pin loose, and remove a tie cell that is left driving nothing.
proc release_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      $other disconnect
      odb::dbInst_destroy $inst
    }
  }
}

# Make the output port show a driver net, through a buffer where the net is
# a flop's functional output.
proc drive_port {port_name source_net near} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      release_pin $iterm
    }
  }
  set buffer [odb::dbInst_create $block $::scan_buffer "scan_out_buffer_[string map {[ {} ] {}} $port_name]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitch one chain: a net in, scan flops in order, then a hook for the end.
proc stitch {name first_net flops} {
  set net $first_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    release_pin $si
    $si connect $net
    set net [output_net [$flop findITerm QN]]
  }
  puts "scan stitch: chain $name holds [llength $flops] flops"
  return $net
}

# the scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {mcs_slice mcs_collector}} {
    lappend partitions $inst
  }
}

# Partition: one chain
if {![llength $partitions]} {
  set ordered [chain_order $flops [centre [$block findBTerm scan_in]] [centre [$block findBTerm scan_out]]]
  set scan_in [[$block findBTerm scan_in] getNet]
  set last [stitch 0 $scan_in $ordered]
  drive_port scan_out $last [lindex $ordered end]
  set chains [list [list 0 scan_in scan_out [lmap flop $ordered {$flop getName}]]]
}

# Top: eight chains
if {[llength $partitions]} {
  set slices [lsort -dictionary [lmap inst $partitions {expr {[[$inst getMaster] getName] eq "mcs_slice" ? [$inst getName] : [continue]}}]]
  set collector [lindex [lmap inst $partitions {expr {[[$inst getMaster] getName] eq "mcs_collector" ? $inst : [continue]}}] 0]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set members($chain) {}
  }

  # sort the top's flops into chains by clock and place
  foreach flop $flops {
    set port [clock_port [[$flop findITerm CLK] getNet]]
    lassign [$flop getLocation] x y
    if {$port eq "ring_clk"} {
      lappend members(7) $flop
      continue
    }
    if {$port ne "core_clk"} {
      error "scan stitch: [$flop getName] is clocked from '$port'"
    }
    set chain [expr {$x < $middle ? 5 : 6}]
    foreach slice_name $slices index {0 1 2 3} {
      set box [[$block findInst $slice_name] getBBox]
      set reach [expr {round(5.0 * $dbu)}]
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y < ([$box yMin] + [$box yMax]) / 2} {
        set chain $index
      }
    }
    lappend members($chain) $flop
  }

  # chains 0 to 3: the top's flops under the slice, then the slice
  set chains {}
  foreach slice_name $slices index {0 1 2 3} {
    set slice [$block findInst $slice_name]
    set ordered [chain_order $members($index) [centre [$block findBTerm "scan_in\[$index\]"]] [centre [$slice findITerm scan_in]]]
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set last [stitch $index $scan_in $ordered]
    set slice_in [$slice findITerm scan_in]
    release_pin $slice_in
    $slice_in connect $last
    drive_port "scan_out\[$index\]" [output_net [$slice findITerm scan_out]] $slice
    lappend chains [list $index "scan_in\[$index\]" "scan_out\[$index\]" [concat [lmap flop $ordered {$flop getName}] [list "$slice_name/*"]]]
  }

  # chain 4: the collector
  set collector_in [$collector findITerm scan_in]
  release_pin $collector_in
  $collector_in connect [[$block findBTerm "scan_in\[4\]"] getNet]
  drive_port "scan_out\[4\]" [output_net [$collector findITerm scan_out]] $collector
  lappend chains [list 4 "scan_in\[4\]" "scan_out\[4\]" [list "[$collector getName]/*"]]
  puts "scan stitch: chain 4 runs through [$collector getName]"

  # chains 5 to 7: the top's own flops
  foreach chain {5 6 7} {
    set ordered [chain_order $members($chain) [centre [$block findBTerm "scan_in\[$chain\]"]] [centre [$block findBTerm "scan_out\[$chain\]"]]]
    if {![llength $ordered]} {
      error "scan stitch: chain $chain has no flops"
    }
    set last [stitch $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $ordered]
    drive_port "scan_out\[$chain\]" $last [lindex $ordered end]
    lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lmap flop $ordered {$flop getName}]]
  }
}

global_connect

# Write the chains for the scan shift simulation and the floorplan check
set report [open $::env(LEVEL_DIR)/scan_chains.tcl w]
puts $report "# Scan chains of [$block getName], from scan_in to scan_out; each flop's QN feeds the next SI"
foreach chain $chains {
  lassign $chain index scan_in scan_out cells
  puts $report "set scan_chain($index) [list [list $scan_in $scan_out $cells]]"
}
close $report
