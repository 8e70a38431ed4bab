# After detailed routing

# pad hold on the extracted wires where the level asks for it
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
  source $::env(FLOW_DIR)/hooks/route_eco.tcl
}

write_def $::env(LEVEL_DIR)/def/5_2_route.def
