source $::env(VIEWS_PLATFORM_TCL)

# All corners are loaded, so that each port budget counts from the register nearest the mean clock
# arrival at every corner. Every corner reads the SRAM views again, so their derates are written once
# for each corner.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  if {[llength $::env(VIEWS_LIBERTY_$corner)] == 0} {
    utl::error FLW 75 "corner $corner has no libraries (corners: slow fast typical)"
  }
  foreach file $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_ODB)

# parasitics
if {$::env(VIEWS_EXTRACT)} {
  foreach corner $::env(VIEWS_CORNERS) {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
  }
} else {
  puts "VIEWS_EXTRACT=0, for tests only: wires estimated from placement"
  source $::env(VIEWS_SET_RC)
  estimate_parasitics -placement
}

# constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
