# Checks after global placement

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Read the constraints and catch every name that matches nothing
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC)
}
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches no|no match} $line]} {
    lappend faults "constraint matches nothing: [string trim $line]"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Every endpoint has a constraint
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints
}
puts $setup_messages
if {[regexp {unconstrained} $setup_messages]} {
  lappend faults "unconstrained endpoints, listed above"
}

# Every macro is fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "macro $name is off the site and row grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros looked at"

# Every supply pin is on its net, and each supply net holds together
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply net $net is broken: $message"
  }
}

# netlist for the equivalence check, without the taps
write_verilog -remove_cells {TAPCELL*} $::env(LEVEL_DIR)/placed_gp.v

foreach fault $faults {
  puts "check: FAIL $fault"
}
if {[llength $faults]} {
  puts "check: [llength $faults] faults after global placement"
  exit 1
}
puts "check: constraints, endpoints, macros and supplies pass after global placement"
