# Collector slack by starting structure

# read the routed collector at the slow corner
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design mcs_collector
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Leave the scan chain out: its paths end at scan_out and at scan inputs.
set ends [get_ports {award[*] credit_return_*}]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin name] ni {SI SE}} {
    lappend ends $pin
  }
}
set ends [concat $ends [get_pins -hierarchical */u_icg/ENA]]

# report the worst setup slack of the paths that leave each structure
set structures {
  counter     {g_dest*.u_dest.count_*}
  offers      {g_dest*.u_dest.above_high* g_dest*.u_dest.ready* g_dest*.u_dest.took_* g_dest*.u_dest.change*}
  awards      {g_dest*.u_dest.award* g_dest*.u_dest.outstanding* g_dest*.u_dest.pointer*}
  idle_timer  {g_dest*.u_dest.idle_timer*}
  settings    {high_water* timeout_*}
  pick        {u_return.serve_* u_return.after_*}
  return_word {u_return.sent_* u_return.credit_return_*}
}
foreach {label patterns} $structures {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -quiet $pattern]]
  }
  if {[llength $cells] == 0} {
    puts "slack from: $label no registers"
    continue
  }
  set paths [find_timing_paths -from $cells -to $ends -path_delay max -group_path_count 1]
  set path [lindex $paths 0]
  puts [format "slack from: %-12s %4d registers, worst %.1f ps to %s" $label [llength $cells] \
    [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
}
