# Liberty files of one corner (SS, TT or FF), every threshold flavour, and the SRAM views, which are
# typical only and serve at every corner.
proc kit_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {L R SL} {
    foreach pattern [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
        OA_${flavour}VT_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${flavour}VT_${corner}_nldm_220123.lib] {
      lappend files $lib_dir/asap7sc7p5t_$pattern
    }
  }
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x34.lib
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty file $file"
    }
  }
  return $files
}
