# Flat timing across the levels

set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set out $::env(OUT)
file mkdir $out
set failures 0
puts "flat timing: $top in $mode mode at the $corner corner"

# Count a miss
proc miss {text} {
  incr ::failures
  puts "FAIL  $text"
}

# Stop at a missing input, since nothing after it can be judged
proc readable {path} {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    puts "flat timing: $::mode $::corner FAIL, an input is missing"
    exit 1
  }
  return $path
}

# Read the cells of this corner
foreach lib $::env(LIBS) {
  read_liberty [readable $lib]
}

# Read the memories' typical views, which stand in at every corner
set typical_libs $::env(TYPICAL_LIBS)
foreach lib $typical_libs {
  read_liberty [readable $lib]
  puts "flat timing: [file tail $lib] (typical view) stands in at the $corner corner"
}

# Read every level's netlist, from folders named after the modules
set level_dirs [dict create]
foreach dir $::env(LEVEL_DIRS) {
  dict set level_dirs [file tail $dir] $dir
  read_verilog [readable $dir/final.v]
}

# Link the top with the partitions' netlists in place of their views
if {![link_design -no_black_boxes $top]} {
  puts "FAIL  $top does not link: a cell is in no Liberty file or a module in no netlist"
  exit 1
}
set partitions [get_cells -quiet -filter "is_hierarchical == 1" *]
if {[llength $partitions] == 0} {
  miss "$top holds no partition netlist, so nothing crosses a boundary"
}

# Read each partition's parasitics onto its own instance, then the top's
foreach instance $partitions {
  set name [get_full_name $instance]
  set module [get_property $instance ref_name]
  if {![dict exists $level_dirs $module]} {
    puts "FAIL  no level folder holds the parasitics of $name ($module)"
    exit 1
  }
  read_spef -path $name [readable [dict get $level_dirs $module]/final.spef]
  puts "flat timing: $name ($module) read from [dict get $level_dirs $module]"
}
read_spef [readable [dict get $level_dirs $top]/final.spef]

# Check that every net with a load has parasitics. A driver whose net has no
# load (a full adder's unused carry, a tie cell left open) has none to read.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unloaded {}
set unannotated {}
set listed [lindex [regexp -inline {unannotated drivers\.(.*?)(?:Found \d+ partially|$)} $annotation] 1]
foreach line [split $listed "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 1
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      set loads 0
    } else {
      with_output_to_variable connections {
        report_net $net
      }
      regexp {Number of loads: (\d+)} $connections -> loads
    }
  }
  if {$loads == 0} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
foreach name [lrange $unannotated 0 9] {
  miss "the net driven by $name has loads but no parasitics"
}
if {[llength $unannotated] > 10} {
  miss "and [expr {[llength $unannotated] - 10}] more driven nets without parasitics"
}
if {[regexp {Found (\d+) partially} $annotation -> partial] && $partial > 0} {
  miss "$partial nets have parasitics for only some of their pins"
}
puts "flat timing: [llength $unannotated] loaded nets without parasitics, [llength $unloaded] drivers without a load left out"

# Read the top's constraints of this mode on the built tree, so that port
# delays count from the registers' mean clock arrival as in sign-off. Note
# that in the flat design this mean takes in the partitions' registers too.
set ::clock_tree_built 1
read_sdc [readable $::env(SDC)]
set_propagated_clock [all_clocks]
puts "flat timing: $mode constraints read from $::env(SDC)"

# Check that the constraints hold each port at the mode's value
write_sdc -no_timestamp $out/read.sdc
set handle [open $out/read.sdc]
set written [read $handle]
close $handle
foreach setting $::env(MODE_CASE) {
  lassign [split $setting =] port value
  set quoted [regsub -all {[][\\.*+?(){}^$|]} $port {\\&}]
  set pattern [format {set_case_analysis (\S+) \[get_ports \{?%s\}?\]} $quoted]
  if {![regexp $pattern $written -> held]} {
    miss "$port is held at no value in the constraints read, where the $mode mode holds it at $value"
  } elseif {$held ne $value} {
    miss "$port is held at $held in the constraints read, where the $mode mode holds it at $value"
  } else {
    puts "flat timing: $port held at $value, as the $mode mode asks"
  }
}
foreach clock [all_clocks] {
  puts [format "flat timing: clock %s, period %.0f ps" [get_full_name $clock] [get_property $clock period]]
}

# Derate the typical-only memories by 10%, as each partition's own constraints do
foreach lib $typical_libs {
  set cells [get_lib_cells -quiet [file rootname [file tail $lib]]/*]
  if {![llength $cells]} {
    miss "no cell of [file tail $lib] can be derated"
    continue
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# Check that a clock reaches every register, inside the partitions too
with_output_to_variable unclocked {
  check_setup -verbose -no_clock
}
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count]} {
  miss "$count register clock pins have no clock, such as [lindex [regexp -inline -line {^\s+(\S+)$} $unclocked] 1]"
}

# Keep the other gaps in the constraints for the record
with_output_to_variable constraints {
  check_setup -verbose -unconstrained_endpoints -no_input_delay
}
set constraints_file [open $out/constraints.txt w]
puts $constraints_file $constraints
close $constraints_file

# Count violating endpoints in words
proc violating {count} {
  return [expr {$count == 1 ? "1 violating endpoint" : "$count violating endpoints"}]
}

# Name the level of a pin by the partition that holds it
set prefixes [lmap instance $partitions {string cat [get_full_name $instance] /}]
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach prefix $::prefixes {
    if {[string first $prefix $name] == 0} {
      return [string range $prefix 0 end-1]
    }
  }
  return $::top
}

# Class an endpoint by what it checks: a port, a bound, or a pin of a cell
set memory_cells [lmap lib $typical_libs {file rootname [file tail $lib]}]
proc end_class {end} {
  if {[$end is_output_delay]} {
    return "output port"
  }
  if {[$end is_path_delay]} {
    return "max or min delay"
  }
  set pin [get_property $end endpoint]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {[$end is_gated_clock]} {
    return "clock gating $pin_name"
  }
  if {[lsearch -exact $::memory_cells $cell] >= 0} {
    return "memory input"
  }
  if {[string match ICG* $cell]} {
    return "clock gate $pin_name"
  }
  if {[regexp {^S?DFF|^SDF|^DHL|^DLL} $cell]} {
    return "register $pin_name"
  }
  return "check at $cell/$pin_name"
}

# Time every endpoint once for each check, worst path to each
set levels [concat $top [lmap instance $partitions {get_full_name $instance}]]
set checks [expr {$corner eq "fast" ? {min max} : {max min}}]
set kind [dict create max setup min hold]
set summary {}
set level_rows [dict create]
set class_rows [dict create]
set figures {}
foreach level $levels {
  dict set level_rows $level [format "%-24s" "ends in $level"]
}
foreach check $checks {
  set ends [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1]
  set worst ""
  set tns 0.0
  set violators [dict create]
  set by_level [dict create]
  foreach level $levels {
    dict set by_level $level [list "" 0]
  }
  set by_class [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    set level [level_of $endpoint]
    set class [end_class $end]
    if {![dict exists $by_class $class]} {
      dict set by_class $class [list $slack 0 0]
    }
    lassign [dict get $by_class $class] class_worst class_count class_ends
    dict set by_class $class [list [expr {min($class_worst, $slack)}] \
      [expr {$class_count + ($slack < 0)}] [incr class_ends]]
    lassign [dict get $by_level $level] level_worst level_count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$level_worst eq "" || $slack < $level_worst} {
      set level_worst $slack
    }
    if {$slack < 0} {
      dict set violators [get_full_name $endpoint] 1
      set tns [expr {$tns + $slack}]
      incr level_count
    }
    dict set by_level $level [list $level_worst $level_count]
  }
  set name [dict get $kind $check]
  set count [dict size $violators]
  if {$worst eq ""} {
    miss "no $name check was found to time"
    set worst 0.0
  } elseif {$worst < 0} {
    miss [format "%s at %s: worst slack %.1f ps, TNS %.1f ps, %s" $name $corner $worst $tns [violating $count]]
  }
  lappend summary [format "%-6s %-6s %10.1f %10.1f %10d %10d" $name $corner $worst $tns $count [llength $ends]]
  lappend figures [format {"%s_ps": %.1f, "%s_tns_ps": %.1f, "%s_violations": %d} $name $worst $name $tns $name $count]
  foreach level $levels {
    lassign [dict get $by_level $level] level_worst level_count
    dict append level_rows $level [format " %10s %10d" [expr {$level_worst eq "" ? "-" : [format %.1f $level_worst]}] $level_count]
  }
  foreach class [lsort [dict keys $by_class]] {
    lassign [dict get $by_class $class] class_worst class_count class_ends
    dict lappend class_rows $class [format "%-6s %-20s %10.1f %10d %10d" $name $class $class_worst $class_count $class_ends]
  }
  foreach class $::env(REQUIRED_CLASSES) {
    if {![dict exists $by_class [string map {_ " "} $class]]} {
      miss "$name at $corner times no endpoint of the class [string map {_ " "} $class]"
    }
  }

  # Write the worst paths and the endpoints in order of slack
  set paths $out/${name}_paths.txt
  set handle [open $paths w]
  puts $handle "# Worst $name paths in $mode mode at $corner, flat across the levels"
  close $handle
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay $check -format end -group_path_count 200 -digits 1 >> $paths
}

# Time the paths through each partition's inputs and outputs
set crossings {}
set crossing_paths $out/crossing_paths.txt
set handle [open $crossing_paths w]
puts $handle "# Worst paths through each partition's boundary in $mode mode at $corner, flat across the levels"
close $handle
set scan_paths $out/scan_crossing_paths.txt
set handle [open $scan_paths w]
puts $handle "# Worst paths through each partition's scan ports in $mode mode at $corner, with both clock arrivals"
close $handle
foreach instance $partitions {
  set name [get_full_name $instance]
  foreach direction {input output} {
    set pins [get_pins -quiet -of_objects $instance -filter "direction == $direction"]
    set row [format "%-24s" "$name ${direction}s"]
    foreach check $checks {
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 10000000 -endpoint_path_count 1]
      set worst ""
      set count 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr count
        }
      }
      append row [format " %10s %10d" [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $count]
      if {$count > 0} {
        miss [format "%s through the %ss of %s at %s: worst slack %.1f ps, %s" \
          [dict get $kind $check] $direction $name $corner $worst [violating $count]]
      }
      report_checks -through $pins -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $crossing_paths
    }
    lappend crossings $row
  }

  # Time the scan chains into and out of the partition on their own, with
  # both clock arrivals, since a chain links flops under different trees
  foreach direction {in out} {
    set pins [get_pins -quiet $name/scan_${direction}*]
    if {![llength $pins]} {
      continue
    }
    set row [format "%-24s" "$name scan_${direction}"]
    foreach check $checks {
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 10000000 -endpoint_path_count 1]
      set worst ""
      set count 0
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr count
        }
      }
      append row [format " %10s %10d" [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $count]
      report_checks -through $pins -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 >> $scan_paths
    }
    lappend crossings $row
  }
}

# Write the tables and the figures
set first [dict get $kind [lindex $checks 0]]
set second [dict get $kind [lindex $checks 1]]
set lines [list "Flat timing of $top in $mode mode at $corner" "" \
  [format "%-6s %-6s %10s %10s %10s %10s" check corner "worst ps" "TNS ps" violating endpoints] {*}$summary "" \
  [format "%-24s %10s %10s %10s %10s" "paths" "$first ps" violating "$second ps" violating] \
  {*}[dict values $level_rows] {*}$crossings "" \
  [format "%-6s %-20s %10s %10s %10s" check "endpoint class" "worst ps" violating endpoints] {*}[concat {*}[dict values $class_rows]]]
set handle [open $out/flat_timing.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
set handle [open $out/flat_timing.json w]
puts $handle "{\"mode\": \"$mode\", \"corner\": \"$corner\", [join $figures {, }], \"failures\": $failures}"
close $handle

if {$failures} {
  puts "flat timing: $mode $corner FAIL, $failures misses; paths in $out"
  exit 1
}
puts "flat timing: $mode $corner passed; paths in $out"
