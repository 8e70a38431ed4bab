# Stage reports

# Write the slack of every corner, cells and area as LEVEL_DIR/STAGE_report.json,
# and the worst paths as STAGE_timing.txt.
proc report_stage {stage} {
  set level_dir $::env(LEVEL_DIR)
  set corners {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend corners [format {"%s": {"setup_ps": %.1f, "setup_tns_ps": %.1f, "hold_ps": %.1f, "hold_tns_ps": %.1f}} \
      $name $setup $setup_tns $hold $hold_tns]
    puts [format "report: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $name $setup $setup_tns $hold $hold_tns]
  }

  # worst paths: setup at the slow corner, hold at the fast one
  set timing $level_dir/${stage}_timing.txt
  set handle [open $timing w]
  puts $handle "# Worst paths after $stage: setup at slow, hold at fast"
  close $handle
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -path_delay max -scenes slow -format end -group_path_count 40 -digits 1 >> $timing
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -path_delay min -scenes fast -format end -group_path_count 40 -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing

  # cells, area and thresholds, fill and taps apart
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set block_area 0.0
  set slvt 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  set handle [open $level_dir/${stage}_report.json w]
  puts $handle "{"
  puts $handle "  \"level\": \"$::env(DESIGN_NAME)\","
  puts $handle "  \"stage\": \"$stage\","
  puts $handle "  \"corners\": {[join $corners {, }]},"
  puts $handle "  \"cells\": $cells,"
  puts $handle "  \"buffers\": $buffers,"
  puts $handle "  \"cell_area_um2\": [format %.1f $cell_area],"
  puts $handle "  \"block_area_um2\": [format %.1f $block_area],"
  puts $handle "  \"core_area_um2\": [format %.1f $core_area],"
  puts $handle "  \"utilization\": [format %.4f [expr {($cell_area + $block_area) / $core_area}]],"
  puts $handle "  \"slvt_share\": [format %.4f [expr {double($slvt) / max(1, $cells)}]]"
  puts $handle "}"
  close $handle
  puts "report: $stage $cells cells, [format %.1f $cell_area] um2, [format %.1f [expr {100 * ($cell_area + $block_area) / $core_area}]]% of the core"
}

# Write the clock arrival at every register, clock gate, macro and hardened
# partition clock pin, early and late at each corner, to a file of
# tab-separated columns. A partition's own insertion delay is not in it.
proc write_clock_arrivals {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle "pin\tkind\tmaster\tclock\tcorner\tearly_ps\tlate_ps"
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      foreach pin [get_pins -quiet "[$inst getName]/*"] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
          lappend pins $pin
        }
      }
    }
  }
  set rows 0
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in {mcs_slice mcs_collector}} {
      set kind block
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {[ungated_clock_port [[$inst findITerm CLK] getNet]] eq ""} {
      set kind gated
    } else {
      set kind register
    }
    foreach scene [sta::scenes] {
      with_output_to_variable text {report_arrival -scene [$scene name] -digits 2 $pin}
      if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        puts $handle "[get_full_name $pin]\t$kind\t[$master getName]\t$clock\t[$scene name]\t$early\t$late"
        incr rows
      }
    }
  }
  close $handle
  puts "report: $rows clock arrivals written to $file"
}
