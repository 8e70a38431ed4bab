# Views of a routed level

# One corner to a session, so that each view holds its own corner's delays.
set view $::env(VIEW)
set name $::env(DESIGN_NAME)
if {$view eq "lef"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$name.lef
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
