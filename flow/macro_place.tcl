set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr {[[$block getDieArea] xMin] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_names {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set channel_banks [macro_names fakeram_256x64]
set prefix_banks [macro_names fakeram7_256x34]
if {[llength $channel_banks] != 8 || [llength $prefix_banks] != 4} {
  utl::error FLW 10 "expected 8 channel banks and 4 prefix banks, found [llength $channel_banks] and [llength $prefix_banks]"
}

# four banks of 42 um and three 2 um gaps a column, centred on the core
set bank_height 42.0
set gap 2.0
set column_height [expr {4 * $bank_height + 3 * $gap}]
set column_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2.0}]

# Each bank goes in above the one below it. place_macro snaps to the pin tracks, so a bank that lands
# inside the 2 um gap is moved up a track.
proc place_column {names x orient bottom gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set floor $bottom
  foreach name $names {
    set y $floor
    while 1 {
      place_macro -macro_name $name -location [list $x $y] -orientation $orient
      set placed [expr {[[[$block findInst $name] getBBox] yMin] / double($dbu)}]
      if {$placed >= $floor - 0.0005} {
        break
      }
      set y [expr {$y + 0.024}]
    }
    set floor [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu) + $gap}]
  }
}

# channel banks: side 0 in the west column, mirrored so that both columns face the 20 um channel
place_column [lrange $channel_banks 0 3] [expr {$die_left + 5.0}] MY $column_bottom $gap
place_column [lrange $channel_banks 4 7] [expr {$die_left + 42.0}] R0 $column_bottom $gap

# prefix banks on the east edge, pins facing west towards the lanes
set prefix_width [expr {[[[ord::get_db] findMaster fakeram7_256x34] getWidth] / double($dbu)}]
place_column $prefix_banks [expr {$core_right - $prefix_width}] R0 $column_bottom $gap

# keep-outs: the gaps inside each column and the west strip
proc blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach column [list [lrange $channel_banks 0 3] [lrange $channel_banks 4 7] $prefix_banks] {
  set boxes {}
  foreach name $column {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -integer -index 1 $boxes]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    blockage [expr {[lindex $lower 0] / double($dbu)}] [expr {[lindex $lower 3] / double($dbu)}] \
      [expr {[lindex $lower 2] / double($dbu)}] [expr {[lindex $upper 1] / double($dbu)}]
  }
}

set west_bottom [expr {[[[$block findInst [lindex $channel_banks 0]] getBBox] yMin] / double($dbu)}]
set west_top [expr {[[[$block findInst [lindex $channel_banks 3]] getBBox] yMax] / double($dbu)}]
set west_column [expr {[[[$block findInst [lindex $channel_banks 0]] getBBox] xMin] / double($dbu)}]
blockage $core_left $west_bottom $west_column $west_top

foreach name [concat $channel_banks $prefix_banks] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  puts [format "macro %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}
