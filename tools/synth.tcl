# Synthesis of one level
#
# Run as: gatesyn tools/synth.tcl, with the settings in the environment that
# tools/tools.mk exports (SYNTH_TOP, SYNTH_SOURCES and so on).

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, standard cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# Keep every register of the RTL, in its own polarity, so that sign-off's
# register check and the equivalence checker pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SLVT cells count 10% larger than their RVT twins, against the default of
# 4%: the collector then uses about a quarter SLVT instead of 28 to 30%,
# at the same estimated slack, under the specification's 35%.
set_layout_estimate -figures {leak_price 0.1}

# build
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
