set name slvt_share
proc fail {reason} {
  puts "CHECK FAIL $::name: $reason"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  fail "no database (set DATABASE)"
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "cannot read $::env(DATABASE): $message"
}
set block [ord::get_db_block]

# every standard cell counts, clock tree and repair buffers included; macros, taps, fill and decap do not
set counted 0
set by_flavour [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour] || $flavour eq "SRAM"} {
    fail "[$inst getName] ([$master getName]) has no L, R or SL flavour"
  }
  dict incr by_flavour $flavour
  incr counted
}
if {$counted == 0} {
  fail "the database holds no standard cell"
}

set share [expr {100.0 * [dict get $by_flavour SL] / $counted}]
puts [format "%d standard cells: %d LVT, %d RVT, %d SLVT" $counted \
  [dict get $by_flavour L] [dict get $by_flavour R] [dict get $by_flavour SL]]
puts [format "FIGURE slvt_pct %.2f" $share]
if {$share > 35.0} {
  fail [format "SLVT cells are %.2f%% of the standard cells, above 35%%" $share]
}
puts "CHECK PASS $name"
