set name utilisation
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# areas by kind; fill and decap are both CORE SPACER in this kit
set area [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK* { dict set area macros [expr {[dict get $area macros] + $size}] }
    CORE_WELLTAP { dict set area taps [expr {[dict get $area taps] + $size}] }
    CORE_SPACER { dict set area spacers [expr {[dict get $area spacers] + $size}] }
    CORE* { dict set area cells [expr {[dict get $area cells] + $size}] }
    default { fail "[$inst getName] is of class [$master getType]" }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "the database has no core area"
}
if {[dict get $area macros] == 0.0} {
  fail "the database holds no macro"
}

set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "core %.1f um2, standard cells %.1f, taps %.1f, macros %.1f, fill and decap %.1f (not counted)" \
  $core_area [dict get $area cells] [dict get $area taps] [dict get $area macros] [dict get $area spacers]]
puts [format "FIGURE utilisation_pct %.2f" $utilisation]

# 52% with two points either way
if {$utilisation < 50.0 || $utilisation > 54.0} {
  fail [format "utilisation %.2f%% is outside 50%% to 54%%" $utilisation]
}
puts "CHECK PASS $name"
