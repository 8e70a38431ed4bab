# Clock tree helpers

# Hooks run inside a procedure, so what these procedures share is global.
# The list is kept when the file is sourced again in the same session.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
}

# Follow a clock net back to its port; return "" where a clock gate or any
# cell other than a buffer or an inverter lies on the way.
proc ungated_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Take every clock pin of the named macros off its net and remember where
# it was. Hardened partitions are left on the net: the tree builder balances
# them by the insertion delay that their views give.
proc detach_macro_clocks {masters} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"
}

# Hang each macro's detached clock pins on a buffer of their own, driven
# from the net one level above the leaf of the nearest register that the
# tree reaches with no clock gate on the way. Each pin loads as much as 50
# flops: on the leaf itself it slowed that leaf's registers by 65 ps, and
# behind a copy of the leaf's buffer the macro came 62 ps late.
proc attach_macro_clocks {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend leaves $clock
  }
  set pins_of [dict create]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend pins_of $inst_name [list $pin_name $net_name]
  }
  dict for {inst_name pins} $pins_of {
    set macro [$block findInst $inst_name]
    lassign [lindex $pins 0] pin_name net_name
    set port [ungated_clock_port [$block findNet $net_name]]
    set box [[$macro findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # nearest register on the ungated tree of the same port
    set best ""
    set distance 0
    foreach leaf $leaves {
      lassign [[$leaf getInst] getLocation] lx ly
      set here [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best ne "" && $here >= $distance} {
        continue
      }
      if {[ungated_clock_port [$leaf getNet]] ne $port} {
        continue
      }
      set best $leaf
      set distance $here
    }
    if {$best eq ""} {
      error "clock tree: no register on the tree of $port near $inst_name"
    }

    # the leaf's driver and the net above it
    set driver ""
    foreach iterm [[$best getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
      error "clock tree: the leaf of [[$best getInst] getName] has no buffer to copy"
    }
    set parent [[$driver findITerm A] getNet]
    set loads {}
    foreach pin $pins {
      set iterm [$macro findITerm [lindex $pin 0]]
      $iterm connect $parent
      lappend loads "$inst_name/[lindex $pin 0]"
    }
    set name "clock_[string map {. _ [ _ ] _} $inst_name]"
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name
    puts "clock tree: [join $loads { and }] on a $buffer_cell from [$parent getName]"
  }
}

# Put a buffer behind each clock port that still reaches registers directly,
# as a clock of ten registers or fewer can be left without a tree.
proc buffer_bare_clock_ports {buffer_cell} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [$bterm getNet]
      set registers 0
      foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers > 0} {
        set name [$bterm getName]
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${name}_root -net_name ${name}_root
        puts "clock tree: $name reached $registers registers directly, now through one $buffer_cell"
      }
    }
  }
}

# Give each channel of the top its own tap buffer, between the clock port and
# the registers and clock gates there, split into one column per slice where
# a channel runs the width of the die. The tree builder then builds a local
# tree under each tap and balances the taps against the partitions' pins.
# Without taps it fed neighbouring registers from branches that reached the
# channel from opposite ends of the die, and a long branch over the
# partitions came out 31 ps later after extraction than its estimate, so two
# port registers 3 um apart ended 40 ps apart.
proc tap_clock_channels {port_name buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # partition outlines, slices from west to east
  set slices {}
  set collector ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] getName] eq "mcs_collector"} {
      set collector [$inst getBBox]
    } else {
      lappend slices [list [[$inst getBBox] xMin] [$inst getBBox]]
    }
  }
  if {$collector eq "" || [llength $slices] == 0} {
    error "clock tree: no partitions to tap the channels between"
  }
  set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
  set first [lindex $slices 0]
  set last [lindex $slices end]

  # column bounds at the middle of each channel between slices
  set bounds {}
  for {set k 1} {$k < [llength $slices]} {incr k} {
    lappend bounds [expr {([[lindex $slices $k-1] xMax] + [[lindex $slices $k] xMin]) / 2}]
  }

  # group the port net's clock pins by channel
  set net [[$block findBTerm $port_name] getNet]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column 0
    foreach bound $bounds {
      if {$x >= $bound} {
        incr column
      }
    }
    if {$y >= [$collector yMax]} {
      set channel north_$column
    } elseif {$y < [$first yMin]} {
      set channel south_$column
    } elseif {$y >= [$first yMax]} {
      set channel middle_$column
    } elseif {$x < [$first xMin]} {
      set channel west
    } elseif {$x >= [$last xMax]} {
      set channel east
    } else {
      set channel between_$column
    }
    dict lappend groups $channel $iterm
  }

  # one tap at the centre of each group
  foreach channel [lsort [dict keys $groups]] {
    set iterms [dict get $groups $channel]
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set count [llength $iterms]
    set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name clock_tap_$channel -net_name clock_tap_$channel
    puts [format "clock tree: tap %s drives %d clock pins from (%.1f, %.1f)" $channel $count {*}$location]
  }
}
