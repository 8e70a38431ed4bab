# After the final report
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report_stage.tcl

# Read the extracted wires into each corner by name, since one reading for
# all of them left hold at the fast corner 6 ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage final
write_clock_arrivals $::env(LEVEL_DIR)/final_clock.tsv
