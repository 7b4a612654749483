read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# signal pins by edge
set rows {}
set supply {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply $bterm
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    utl::error FLW 72 "$name has [llength $bpins] pins, where one pin with one shape is expected"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 73 "$name is not placed"
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set edge N
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge E
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge S
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge W
    set along $y
  } else {
    utl::error FLW 74 "$name at ($x, $y) does not touch the die edge"
  }
  lappend rows [list $edge $along $name [[$box getTechLayer] getName] $x $y]
}

# The north and south edges are counted from west to east, the west and east edges from south to
# north, and the supply straps from west to east.
set file [open $::env(VIEWS_PINS) w]
puts $file "pin,edge,layer,x_um,y_um,order"
set count [dict create N 0 E 0 S 0 W 0]
foreach edge {N E S W} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    dict incr count $edge
    puts $file [format "%s,%s,%s,%.3f,%.3f,%d" $name $edge $layer [expr {$x / $dbu}] [expr {$y / $dbu}] [dict get $count $edge]]
  }
}

# supply straps
foreach bterm $supply {
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  set order 0
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x y layer
    incr order
    puts $file [format "%s,-,%s,%.3f,%.3f,%d" [$bterm getName] $layer [expr {$x / $dbu}] [expr {$y / $dbu}] $order]
  }
}
close $file

puts "pins: [dict get $count N] north, [dict get $count E] east, [dict get $count S] south, [dict get $count W] west, [llength $supply] supply nets"
