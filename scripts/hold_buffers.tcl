set name hold_buffers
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

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "[$block getName] has no routed signal net; the check needs the routed database"
}

# repair_timing names each hold buffer that it inserts holdN
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      fail "[$inst getName] is named as a hold buffer but is a [$master getName]"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  fail "the database holds no standard cell"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%d hold buffers, %.1f um2 of %.1f um2 of standard cells (taps, fill and decap aside)" \
  $hold_count $hold_area $cell_area]
puts [format "FIGURE hold_buffer_pct %.2f" $share]
if {$share >= 8.0} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, not under 8%%" $share]
}
puts "CHECK PASS $name"
