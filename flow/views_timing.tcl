source $::env(VIEWS_PLATFORM_TCL)

if {[llength $::env(VIEWS_LIBERTY)] == 0} {
  utl::error FLW 75 "corner $::env(VIEWS_CORNER) has no libraries (corners: slow fast typical)"
}
foreach file $::env(VIEWS_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

# every cell with a signal pin needs a timing view
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
  dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
set untimed {}
dict for {name master} $masters {
  set signal 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal && [get_lib_cells -quiet */$name] eq ""} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  utl::error FLW 71 "no timing view for [llength $untimed] masters: [lrange $untimed 0 9]"
}

# parasitics
if {$::env(VIEWS_EXTRACT)} {
  read_spef $::env(VIEWS_SPEF)
} else {
  puts "VIEWS_EXTRACT=0, for tests only: wires estimated from placement, no extraction and no SPEF"
  source $::env(VIEWS_SET_RC)
  estimate_parasitics -placement
}
report_parasitic_annotation

# The constraints are the written ones, whose port budgets already refer to registers of the built tree.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name qrd_$::env(VIEWS_CORNER) -cell_name qrd $::env(VIEWS_TIMING_MODEL)
