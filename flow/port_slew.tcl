# Output slew limit of a partition

# Hold a partition's outputs to a sharper edge than the library's 320 ps,
# because the top sees each through its own wire: the collector's award
# outputs reached 378 ps there, driven across the strip from inside.
if {$::env(PORT_SLEW_LIMIT) ne ""} {
  set_max_transition $::env(PORT_SLEW_LIMIT) [all_outputs]
}
