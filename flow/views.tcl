read_db $::env(VIEWS_ODB)

# abstract
# Every layer that carries a shape is blocked over the whole outline, and the parent can reach only the
# pins. The supply pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

set file [open $::env(VIEWS_LEF)]
set abstract [read $file]
close $file
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "PIN $net\n(.*?)END $net\n" $abstract -> pin]
      || ![string match "*USE $use ;*" $pin] || ![string match "*LAYER M9 ;*" $pin]} {
    utl::error FLW 70 "the abstract has no $net pin with USE $use and a shape on M9"
  }
}
puts "abstract: [regexp -all -line {^ *PIN } $abstract] pins"

# netlist without taps, fillers and decaps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
