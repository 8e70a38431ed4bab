# Scan flop swap

# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on
# scan_en; SI is left for the stitch after global placement. Synchronizer
# first stages keep their plain flop, so no chain passes through them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  if {[string match *sync_first* [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  # The scan twin has more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  $inst setLocation {*}$location
  $inst setOrient $orientation
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# Check that no flop without a scan twin is left
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *sync_first* [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
global_connect
puts "scan swap: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"
