# Top power grid

# supply nets, partitions included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and channel straps for the top's own cells, then M7 between the
# reserved bands, M8 and M9, whose straps are the block's supply pins for the
# chip. The band geometry comes from floorplan.py.
source $::env(LEVEL_DIR)/floorplan_grid.tcl
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach offset $m7_strap_offsets {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_band_pitch -offset $offset
}
# M8 and M9 carry the whole block's current at 0.4 ohm a square. Straps of the
# widest 2 um allowed, at a 10 um pitch, hold 2.5 times the metal of 1.6 um
# straps at 20 um, which left 3.4% of drop at the slices' pins.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the V6 and V8 arrays to the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on each partition's M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mcs_slice mcs_collector} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
