# Scan order by clock tree

# Each chain keeps its flops, its first and last flop, its ports and its
# partition pin, and is stitched anew in the order of a walk down the clock
# tree. Flops of one leaf follow each other, nearest first, and each
# subtree's flops form one run unless it holds both ends of the chain, so
# that a hop between two leaves shares as much of the tree as the chain
# allows and CRPR takes back the rest.
set block [ord::get_db_block]
set ::reorder_dbu [$block getDbUnitsPerMicron]

# Siblings are taken nearest first, with each ps by which a sibling's clock
# comes later than the last flop's counted as 10 um of wire. At 10 the
# slice's clock tree repair took 170 hold buffers, against 199 with distance
# alone and 159 at 30, where the longer hops left 18 ps less setup.
set ::reorder_weight 10.0

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets from the clock port down to a flop's clock pin
proc clock_path {flop} {
  set net [[$flop findITerm CLK] getNet]
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set path [linsert $path 0 [$net getName]]
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {A CLK} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  return $path
}

proc flop_arrival {flop} {
  with_output_to_variable text {report_arrival -scene fast -digits 2 [get_pins "[$flop getName]/CLK"]}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return $late
  }
  return 0
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order the flops of one leaf by nearest neighbour from a point, with the
# chain's first or last flop held at its end.
proc leaf_order {flops point first last} {
  set rest $flops
  set ordered {}
  if {$first ne ""} {
    lappend ordered $first
    set rest [lsearch -all -inline -not -exact $rest $first]
    set point $::reorder_place($first)
  }
  if {$last ne ""} {
    set rest [lsearch -all -inline -not -exact $rest $last]
  }
  while {[llength $rest]} {
    set best ""
    foreach flop $rest {
      set here [distance $point $::reorder_place($flop)]
      if {$best eq "" || $here < $gap} {
        set best $flop
        set gap $here
      }
    }
    lappend ordered $best
    set point $::reorder_place($best)
    set rest [lsearch -all -inline -not -exact $rest $best]
  }
  if {$last ne ""} {
    lappend ordered $last
  }
  return $ordered
}

# The leaf of a net's own flops, and its child subtrees
proc node_items {node} {
  set items {}
  if {[info exists ::reorder_leaf($node)]} {
    lappend items [list leaf $::reorder_leaf($node)]
  }
  if {[info exists ::reorder_children($node)]} {
    foreach child $::reorder_children($node) {
      lappend items [list tree $child]
    }
  }
  return $items
}

proc holds {item flop} {
  lassign $item kind value
  if {$flop eq ""} {
    return 0
  }
  return [expr {$kind eq "leaf" ? $flop in $value : $value in $::reorder_path($flop)}]
}

# Walk the tree below a net, keeping the chain's first flop at the front and
# its last at the back. Where one subtree holds both among others, its own
# items join this level's, so that each end can take its place.
proc tree_order {node point first last} {
  set items [node_items $node]
  while 1 {
    set both [lmap item $items {expr {[holds $item $first] && [holds $item $last] ? $item : [continue]}}]
    if {[llength $items] < 2 || ![llength $both] || [lindex $both 0 0] ne "tree"} {
      break
    }
    set index [lsearch -exact $items [lindex $both 0]]
    set items [concat [lreplace $items $index $index] [node_items [lindex $both 0 1]]]
  }

  # A chain whose ports lie side by side starts and ends on one leaf, so
  # its last flop is split off that leaf to close the chain.
  if {[llength $items] > 1 && [llength $both]} {
    set leaf [lindex $both 0]
    set index [lsearch -exact $items $leaf]
    set rest [lsearch -all -inline -not -exact [lindex $leaf 1] $last]
    set items [lreplace $items $index $index [list leaf $rest] [list leaf [list $last]]]
  }

  set head {}
  set tail {}
  set remaining {}
  foreach item $items {
    if {[holds $item $first]} {
      set head [list $item]
    } elseif {[holds $item $last]} {
      set tail [list $item]
    } else {
      lappend remaining $item
    }
  }
  set ordered {}
  set arrival ""
  while {[llength $head] || [llength $remaining] || [llength $tail]} {
    set item_first ""
    set item_last ""
    if {[llength $head]} {
      set item [lindex $head 0]
      set head {}
      set item_first $first
      if {[holds $item $last]} {
        set item_last $last
      }
    } elseif {[llength $remaining]} {
      set item [next_item $remaining $point $arrival]
      set remaining [lsearch -all -inline -not -exact $remaining $item]
    } else {
      set item [lindex $tail 0]
      set tail {}
      set item_last $last
    }
    lassign $item kind value
    if {$kind eq "leaf"} {
      set run [leaf_order $value $point $item_first $item_last]
    } else {
      set run [tree_order $value $point $item_first $item_last]
    }
    set ordered [concat $ordered $run]
    set point $::reorder_place([lindex $run end])
    set arrival $::reorder_arrival([lindex $run end])
  }
  return $ordered
}

# The next sibling: the nearest, with each ps by which its clock comes later
# than the last flop's counted as ::reorder_weight um of wire.
proc next_item {items point arrival} {
  set best ""
  foreach item $items {
    lassign [item_box $item] x0 y0 x1 y1
    lassign $point x y
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set cost [expr {double($dx + $dy) / $::reorder_dbu}]
    if {$arrival ne ""} {
      set cost [expr {$cost + $::reorder_weight * max(0.0, [item_arrival $item] - $arrival)}]
    }
    if {$best eq "" || $cost < $lowest} {
      set best $item
      set lowest $cost
    }
  }
  return $best
}

proc item_flops {item} {
  lassign $item kind value
  return [expr {$kind eq "leaf" ? $value : $::reorder_below($value)}]
}

proc item_box {item} {
  if {![info exists ::reorder_box($item)]} {
    set xs {}
    set ys {}
    foreach flop [item_flops $item] {
      lappend xs [lindex $::reorder_place($flop) 0]
      lappend ys [lindex $::reorder_place($flop) 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set ::reorder_box($item) [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  }
  return $::reorder_box($item)
}

proc item_arrival {item} {
  if {![info exists ::reorder_mean($item)]} {
    set flops [item_flops $item]
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + $::reorder_arrival($flop)}]
    }
    set ::reorder_mean($item) [expr {$sum / [llength $flops]}]
  }
  return $::reorder_mean($item)
}

# Cut a buffer left driving nothing, and the buffers above it that it leaves idle.
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [reorder_driver $net]
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set cell [$driver getInst]
    set above [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr ::reorder_removed
    set net $above
  }
}

# The stage after a net on a chain: a flop's scan input, a partition's scan
# input, the scan_out buffer or the port itself, through any buffers or pairs
# of inverters.
# Repair after placement can hang a scan input behind a functional inverter
# and a second one of its own.
proc next_stage {start} {
  set found {}
  set frontier [list [list $start 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier end] net inverted
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI" && !$inverted} {
        lappend found [list flop $cell]
      } elseif {[$master isBlock] && $pin eq "scan_in" && !$inverted} {
        lappend found [list partition $cell]
      } elseif {[string match scan_out_buffer_* [$cell getName]] && !$inverted} {
        lappend found [list out $cell]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend frontier [list [[$cell findITerm Y] getNet] $inverted]
      } elseif {[string match INV* [$master getName]]} {
        lappend frontier [list [[$cell findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} {
        lappend found [list port $bterm]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan order: [llength $found] chain stages follow [$start getName]"
  }
  return [lindex $found 0]
}

# Trace each chain as the stitch after placement left it
set ::reorder_removed 0
set new_chains {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(\[([0-9]+)\])?$} [$bterm getName] -> - index]} {
    lappend scan_inputs [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
  }
}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry index scan_in
  set scan_out [string map {scan_in scan_out} $scan_in]
  set flops {}
  set partition ""
  set net [[$block findBTerm $scan_in] getNet]
  while 1 {
    lassign [next_stage $net] kind cell
    if {$kind ne "flop"} {
      break
    }
    lappend flops $cell
    set net [[$cell findITerm QN] getNet]
  }
  if {$kind eq "partition"} {
    set partition $cell
  }
  set cells [lmap flop $flops {$flop getName}]
  if {$partition ne ""} {
    lappend cells "[$partition getName]/*"
  }
  if {[llength $flops] < 2} {
    lappend new_chains [list $index $scan_in $scan_out $cells]
    continue
  }

  # The first and last flops stay, the ones nearest the chain's ends, since
  # repair may have buffered the wires to them with functional logic.
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set first_net [[$first findITerm SI] getNet]

  # the clock tree above the chain's flops
  array unset ::reorder_leaf
  array unset ::reorder_children
  array unset ::reorder_below
  array unset ::reorder_path
  array unset ::reorder_box
  array unset ::reorder_mean
  set roots {}
  foreach flop $flops {
    set ::reorder_place($flop) [$flop getLocation]
    set ::reorder_arrival($flop) [flop_arrival $flop]
    set path [clock_path $flop]
    set ::reorder_path($flop) $path
    lappend ::reorder_leaf([lindex $path end]) $flop
    set parent ""
    foreach node $path {
      lappend ::reorder_below($node) $flop
      if {$parent eq ""} {
        if {$node ni $roots} {
          lappend roots $node
        }
      } elseif {![info exists ::reorder_children($parent)] || $node ni $::reorder_children($parent)} {
        lappend ::reorder_children($parent) $node
      }
      set parent $node
    }
  }
  set ::reorder_children(chain) $roots
  set ordered [tree_order chain $::reorder_place($first) $first $last]
  if {[llength $ordered] != [llength $flops] || [llength [lsort -unique $ordered]] != [llength $flops]} {
    error "scan order: chain $index came out with [llength $ordered] flops of [llength $flops]"
  }

  # stitch the chain again in the new order
  set idle {}
  set net $first_net
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set old [$si getNet]
    if {$old ne $net} {
      $si disconnect
      $si connect $net
      lappend idle $old
    }
    set net [[$flop findITerm QN] getNet]
  }
  foreach old $idle {
    remove_idle_buffers $old
  }

  # count the hops between leaves and between clock gates
  set crossings 0
  foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
    if {[lindex $::reorder_path($a) end] ne [lindex $::reorder_path($b) end]} {
      incr crossings
    }
  }
  puts "scan order: chain $index holds [llength $ordered] flops, $crossings hops between clock leaves"
  set names [lmap flop $ordered {$flop getName}]
  if {$partition ne ""} {
    lappend names "[$partition getName]/*"
  }
  lappend new_chains [list $index $scan_in $scan_out $names]
}
puts "scan order: $::reorder_removed buffers left idle were removed"

# Write the chains in their new order
set report [open $::env(LEVEL_DIR)/scan_chains.tcl w]
puts $report "# Scan chains of [$block getName], from scan_in to scan_out in clock tree order; each flop's QN feeds the next SI"
foreach chain $new_chains {
  lassign $chain index scan_in scan_out cells
  puts $report "set scan_chain($index) [list [list $scan_in $scan_out $cells]]"
}
close $report
