# Pins that a later routing session cannot reach (DRT-1231) on a routed database.
#
# The router may join a long pin away from its access points: SDFHx1's SE and SI pins have an M2 body
# 1.02 um long with access points at one end, and a net's M2 wire can overlap the body at the other.
# A later detailed routing session (an ECO's) routes in windows whose edges lie on gcell lines. A window
# that holds that overlap but none of the pin's access points finds the pin through the net's wire
# and stops with DRT-1231 ("Pin ... does not have access point"), on a net that the ECO never touched.
#
# far_pin_contacts returns every net with a wire segment whose contact with one of its cells' pins does
# not lie wholly inside the gcell of one of the pin's preferred access points, so that the ECO removes
# those nets' wires and routes them again from their guides in the same session. A pin with no stored
# access point counts as far too. On run a3v's routed database: 2,729 nets, at 1,595 SI, 774 SE, 359 D
# pins of SDFHx1 and one other, among them the SE pin on which an ECO-like route there stopped.
proc pin_contacts_gcell {lines value} {
  # index of the gcell that holds value, from the sorted grid lines
  set low 0
  set high [expr {[llength $lines] - 1}]
  if {$value < [lindex $lines 0]} {
    return -1
  }
  while {$low < $high} {
    set mid [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $mid] <= $value} {
      set low $mid
    } else {
      set high [expr {$mid - 1}]
    }
  }
  return $low
}

# pin shapes of an instance terminal in the block's coordinates: {layer xmin ymin xmax ymax} each
proc pin_contacts_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] bx by
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { error "pin_contacts: orientation $orient of [$inst getName] not handled" }
      }
      lappend shapes [list [$layer getName] [expr {$x0 + $bx}] [expr {$y0 + $by}] [expr {$x1 + $bx}] [expr {$y1 + $by}]]
    }
  }
  return $shapes
}

# the preferred access points of an instance terminal in the block's coordinates
proc pin_contacts_points {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set bx [[$inst getBBox] xMin]
  set by [[$inst getBBox] yMin]
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] x y
    switch [$inst getOrient] {
      R0 { }
      MX { set y [expr {[$master getHeight] - $y}] }
      MY { set x [expr {[$master getWidth] - $x}] }
      R180 { set x [expr {[$master getWidth] - $x}]; set y [expr {[$master getHeight] - $y}] }
    }
    lappend points [list [expr {$x + $bx}] [expr {$y + $by}]]
  }
  return $points
}

proc far_pin_contacts {{report ""}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set far {}
  set checked 0
  set lines {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    # the net's wire segments on the pin layers; a via lands on a pin at one of its access points, so
    # only a segment that runs over a pin's body can meet it away from them
    set wire_shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          continue
        } elseif {[[$shape getTechLayer] getName] in {M1 M2}} {
          lappend wire_shapes [list [[$shape getTechLayer] getName] {*}$box]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      incr checked
      set points [pin_contacts_points $iterm]
      set cells {}
      foreach point $points {
        lappend cells [list [pin_contacts_gcell $xs [lindex $point 0]] [pin_contacts_gcell $ys [lindex $point 1]]]
      }
      set bad ""
      foreach pin_shape [pin_contacts_shapes $iterm] {
        lassign $pin_shape player px0 py0 px1 py1
        foreach wire_shape $wire_shapes {
          lassign $wire_shape wlayer wx0 wy0 wx1 wy1
          if {$wlayer ne $player || $wx1 < $px0 || $wx0 > $px1 || $wy1 < $py0 || $wy0 > $py1} {
            continue
          }
          # the contact: where the wire shape meets the pin shape
          set cx0 [expr {max($wx0, $px0)}]
          set cy0 [expr {max($wy0, $py0)}]
          set cx1 [expr {min($wx1, $px1)}]
          set cy1 [expr {min($wy1, $py1)}]
          set contact [list [pin_contacts_gcell $xs $cx0] [pin_contacts_gcell $ys $cy0] \
                         [pin_contacts_gcell $xs $cx1] [pin_contacts_gcell $ys $cy1]]
          set inside 0
          foreach cell $cells {
            lassign $cell gx gy
            if {[lindex $contact 0] == $gx && [lindex $contact 2] == $gx && [lindex $contact 1] == $gy && [lindex $contact 3] == $gy} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            set bad "$wlayer contact $cx0 $cy0 $cx1 $cy1, access points $points"
            break
          }
        }
        if {$bad ne ""} {
          break
        }
      }
      if {$bad ne ""} {
        lappend far [$net getName]
        lappend lines "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $bad"
        break
      }
    }
  }
  if {$report ne ""} {
    set file [open $report w]
    puts $file "# nets whose wire meets a pin outside the gcell of its access point (flow/pin_contacts.tcl)"
    puts $file "# pins checked: $checked; nets: [llength $far]"
    foreach line $lines {
      puts $file $line
    }
    close $file
  }
  puts "far pin contacts: $checked pins checked, [llength $far] nets with a wire that meets a pin away from its access point"
  return $far
}
