# Views of a routed level

# One corner to a session, so that each view holds its own corner's delays.
set view $::env(VIEW)
set name $::env(DESIGN_NAME)
# The obstructions of the layers in an abstract, from its OBS section
proc obstructions {file} {
  set rects [dict create]
  set in_obs 0
  set layer ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict lappend rects $layer {}
    } elseif {$in_obs && [regexp {^\s*RECT\s} $line]} {
      dict lappend rects $layer [string trim $line]
    }
  }
  close $handle
  return $rects
}

# A level's abstract obstructs every layer it uses in full, except the
# layers in OPEN_LAYERS, which keep the shapes of its own wires, so that a
# router above can use their free tracks (the top's M7 reservation bands).
if {$view eq "lef"} {
  read_db $::env(ODB)
  set lef $::env(OUT)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set open_layers [expr {[info exists ::env(OPEN_LAYERS)] ? $::env(OPEN_LAYERS) : ""}]
  if {$open_layers ne ""} {
    # The reservation bands are routing obstructions of the level's own
    # layout; they are free for the router above, so they leave the abstract.
    set removed 0
    foreach obs [[ord::get_db_block] getObstructions] {
      if {[[[$obs getBBox] getTechLayer] getName] in $open_layers} {
        odb::dbObstruction_destroy $obs
        incr removed
      }
    }
    puts "views: $removed routing obstructions of [join $open_layers {, }] left out of the abstract"
    write_abstract_lef $lef.shapes
    set shapes [obstructions $lef.shapes]
    file delete $lef.shapes
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set in_obs 0
    set layer ""
    set opened {}
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
        if {$layer in $open_layers} {
          lappend out $line
          set count 0
          foreach rect [dict get $shapes $layer] {
            if {$rect ne ""} {
              lappend out "$indent  $rect"
              incr count
            }
          }
          lappend opened "$layer $count"
          continue
        }
      } elseif {$in_obs && $layer in $open_layers && [regexp {^\s*RECT\s} $line]} {
        continue
      }
      lappend out $line
    }
    if {[llength $opened] != [llength $open_layers]} {
      puts "views: error: open layers $open_layers, found only $opened in the obstructions"
      exit 1
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "views: $name.lef keeps its own shapes on [join $opened {, }]"
  }
  puts "views: $name.lef written"
  exit 0
}

foreach lib $::env(${view}_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SPEF)
write_timing_model -library_name ${name}_$view $::env(OUT)/${name}_$view.lib
puts "views: ${name}_$view.lib written"
