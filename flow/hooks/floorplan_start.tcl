# Before the floorplan

# Bar the kit's unwanted cells here too: the floorplan step's timing repair
# otherwise sizes cells into the barred *xp* ones.
set_dont_use $::env(DONT_USE_CELLS)

# Keep the decision loop's slot order and eligible nets, and so their names
# and single drivers, for the aged-first ECO to cut in at. They are set here,
# before the floorplan step's own repair, which otherwise merged an order
# net. A register's own output stays free, for the scan swap, the chain and
# hold repair. Levels without the decision loop keep none.
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^u_decision\.(ahead|eligible)\\\[[0-9]+\\\]$} [$net getName]]} {
    continue
  }
  set registered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      set registered 1
    }
  }
  if {!$registered} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "floorplan: $kept nets of the decision loop kept for the ECO"
