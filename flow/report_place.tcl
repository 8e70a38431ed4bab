# Placement report at the slow corner

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# slack at SS
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set timing [open $::env(LEVEL_DIR)/place_timing.txt w]
puts $timing "# Setup at SS after placement, estimated wires"
close $timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(LEVEL_DIR)/place_timing.txt
report_checks -path_delay max -format end -group_path_count 50 -digits 1 >> $::env(LEVEL_DIR)/place_timing.txt

# Group the failing endpoints by register, bits folded together
with_output_to_variable ends {
  report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0 -digits 1
}
set groups [dict create]
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} {
    regsub -all {\[[0-9]+\]} $endpoint {[*]} name
    if {[dict exists $groups $name]} {
      lassign [dict get $groups $name] count worst
      dict set groups $name [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $name [list 1 $slack]
    }
  }
}
set summary [open $::env(LEVEL_DIR)/place_violations.txt w]
puts $summary "# Failing endpoints at SS after placement, by register: count, worst slack in ps"
foreach entry [lsort -real -index 2 [lmap {name value} $groups {concat [list $name] $value}]] {
  puts $summary [format "%6d %9.1f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
close $summary

# cells, area and thresholds
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set taps 0
set cell_area 0.0
set block_area 0.0
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set scan_enable_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    dict incr flavours [dict get {SL SLVT L LVT R RVT} $tag]
  }
}

# how scan_en is buffered: the largest fan-out left on its tree
set widest 0
foreach net [$block getNets] {
  if {[string match *scan_en* [$net getName]]} {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
  }
}

set report [open $::env(LEVEL_DIR)/place_report.json w]
puts $report "{"
puts $report "  \"level\": \"$::env(DESIGN_NAME)\","
puts $report "  \"stage\": \"detailed placement\","
puts $report "  \"wns_ps\": [format %.1f [expr {min(0.0, $wns)}]],"
puts $report "  \"worst_slack_ps\": [format %.1f $wns],"
puts $report "  \"tns_ps\": [format %.1f $tns],"
puts $report "  \"cells\": $cells,"
puts $report "  \"taps\": $taps,"
puts $report "  \"cell_area_um2\": [format %.1f $cell_area],"
puts $report "  \"block_area_um2\": [format %.1f $block_area],"
puts $report "  \"core_area_um2\": [format %.1f $core_area],"
puts $report "  \"utilization\": [format %.4f [expr {($cell_area + $block_area) / $core_area}]],"
puts $report "  \"slvt_share\": [format %.4f [expr {double([dict get $flavours SLVT]) / max(1, $cells)}]],"
puts $report "  \"scan_enable_widest_fanout\": $widest"
puts $report "}"
close $report
puts "report: $::env(DESIGN_NAME) WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps, $cells cells"
