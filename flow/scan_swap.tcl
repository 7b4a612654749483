# scan_replace fails on this kit, so every DFFHQN is rebuilt as the SDFH of the same drive and flavour under
# its own name. SI is left open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $flops] flip-flops replaced"

# a flop of any other kind would leave a hole in the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 1 "[$inst getName] ($master) has no scan equivalent"
  }
}
