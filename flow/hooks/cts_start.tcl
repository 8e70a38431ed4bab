# Before the clock tree
source $::env(FLOW_DIR)/clock_tree.tcl

# Estimate clock wires as M5, where the tree's trunks run; the platform's
# figure is a mean over the thin layers and nearly three times as resistive.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so the tree builder makes no
# separate macro tree for them; the clock tree hook hangs them on the
# register tree once it is built.
detach_macro_clocks $::env(CLOCK_DETACHED_MACROS)

# tap each channel of the top on its own
if {[info exists ::env(CLOCK_TAP_BUFFER)]} {
  tap_clock_channels core_clk $::env(CLOCK_TAP_BUFFER)
}
