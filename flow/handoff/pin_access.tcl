# =============================================================================
# pin_access.tcl    Abstract obstructions opened at the signal pins
# =============================================================================
# write_open_abstract writes the abstract with every layer in use blocked
# over the die, and then cuts a window out of that obstruction around each
# signal pin, from past the block edge to beyond the pin's inner end. The
# window is as wide as the pin plus the spacing that the layer asks next to a
# shape as wide as the obstruction (0.072 um on M4 and M5), because a router
# takes an obstruction for wide metal. Inside the windows the block's own
# shapes are written as obstructions of their true size, less the pins, so
# that a wire between two pins keeps its narrow spacing. The grid's M5 straps
# reach 0.023 um past the north and south edges, and so does the whole-layer
# obstruction, which otherwise shorts every top wire that reaches an M5 pin.

proc lef_number {value} {
  set text [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text in {"" "-0"} ? 0 : $text}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The pieces of a rectangle outside a hole.
proc subtract_rect {rect hole} {
  if {![overlaps $rect $hole]} {
    return [list $rect]
  }
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set left  [expr {max($x1, $hx1)}]
  set right [expr {min($x2, $hx2)}]
  set pieces {}
  if {$hx1 > $x1} { lappend pieces [list $x1 $y1 $hx1 $y2] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $y1 $x2 $y2] }
  if {$hy1 > $y1} { lappend pieces [list $left $y1 $right $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $left $hy2 $right $y2] }
  return $pieces
}

# Pieces of the span from low to high that no interval of the list covers.
proc open_spans {low high intervals} {
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval from to
    set from [expr {min($from, $high)}]
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# A layer's obstruction less the windows: a band along each edge with pins,
# broken by the windows, and the rest of the layer in one rectangle.
proc cut_windows {rect windows} {
  lassign $rect x1 y1 x2 y2
  set north_y $y2
  set south_y $y1
  set west_x  $x1
  set east_x  $x2
  foreach edge {north south west east} {
    set spans($edge) {}
  }
  foreach window $windows {
    lassign $window edge wx1 wy1 wx2 wy2
    switch $edge {
      north { set north_y [expr {min($north_y, $wy1)}]; lappend spans(north) [list $wx1 $wx2] }
      south { set south_y [expr {max($south_y, $wy2)}]; lappend spans(south) [list $wx1 $wx2] }
      west  { set west_x  [expr {max($west_x, $wx2)}];  lappend spans(west)  [list $wy1 $wy2] }
      east  { set east_x  [expr {min($east_x, $wx1)}];  lappend spans(east)  [list $wy1 $wy2] }
    }
  }

  set rects {}
  if {$north_y < $y2} {
    foreach span [open_spans $x1 $x2 $spans(north)] {
      lappend rects [list [lindex $span 0] $north_y [lindex $span 1] $y2]
    }
  }
  if {$south_y > $y1} {
    foreach span [open_spans $x1 $x2 $spans(south)] {
      lappend rects [list [lindex $span 0] $y1 [lindex $span 1] $south_y]
    }
  }
  if {$west_x > $x1} {
    foreach span [open_spans $south_y $north_y $spans(west)] {
      lappend rects [list $x1 [lindex $span 0] $west_x [lindex $span 1]]
    }
  }
  if {$east_x < $x2} {
    foreach span [open_spans $south_y $north_y $spans(east)] {
      lappend rects [list $east_x [lindex $span 0] $x2 [lindex $span 1]]
    }
  }
  lappend rects [list $west_x $south_y $east_x $north_y]

  # A window near a corner reaches into the band of the next edge.
  foreach window $windows {
    foreach piece $rects {
      if {[overlaps [lrange $window 1 4] $piece]} {
        error "pin_access: the window ([lrange $window 1 4]) is still blocked by ($piece)"
      }
    }
  }
  return $rects
}

proc overlaps_any {rect boxes} {
  foreach box $boxes {
    if {[overlaps $rect $box]} {
      return 1
    }
  }
  return 0
}

# Every shape of the layout as {layer net rect}, for the nets, supply wires
# and instances that reach into one of the boxes. An instance counts with its
# box on each layer where its master has shapes.
proc shapes_near {boxes} {
  set block [ord::get_db_block]
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set bounds [$wire getBBox]
      if {[overlaps_any [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $boxes]} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
          if {![$shape isVia]} {
            lappend shapes [list [[$shape getTechLayer] getName] $net [box_rect $shape]]
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach via_box [$via getBoxes] {
            lassign [box_rect $via_box] x1 y1 x2 y2
            lappend shapes [list [[$via_box getTechLayer] getName] $net \
                              [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps_any [box_rect $sbox] $boxes]} continue
        if {[$sbox isVia]} {
          foreach via_box [$sbox getViaBoxes] {
            lappend shapes [list [[$via_box getTechLayer] getName] $net [box_rect $via_box]]
          }
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] $net [box_rect $sbox]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set bounds [box_rect [$inst getBBox]]
    if {![overlaps_any $bounds $boxes]} continue
    set layers {}
    set master [$inst getMaster]
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} {
            lappend layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    foreach layer [lsort -unique $layers] {
      lappend shapes [list $layer NULL $bounds]
    }
  }
  return $shapes
}

proc write_open_abstract {path} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]

  set whole $path.whole
  write_abstract_lef -bloat_occupied_layers $whole
  set stream [open $whole]
  set lines [split [read $stream] \n]
  close $stream
  file delete $whole

  # Obstructions of the tool
  set start [lsearch -exact $lines "  OBS"]
  set end   [lsearch -exact -start [expr {max($start, 0)}] $lines "  END"]
  if {$start < 0 || $end < 0} {
    error "pin_access: no OBS section in the abstract"
  }
  set layers {}
  set layer ""
  foreach line [lrange $lines $start+1 $end-1] {
    set words [string map {; ""} $line]
    switch [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        lappend layers $layer
      }
      RECT {
        if {[info exists obstruction($layer)]} {
          error "pin_access: $layer has more than one obstruction"
        }
        set obstruction($layer) [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
      }
      default {
        error "pin_access: obstruction line not handled: $line"
      }
    }
  }

  # Pin windows
  set count 0
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![info exists obstruction($layer)]} continue
        lassign $obstruction($layer) ox1 oy1 ox2 oy2
        set short [expr {min($ox2 - $ox1, $oy2 - $oy1)}]
        set long  [expr {max($ox2 - $ox1, $oy2 - $oy1)}]
        set space [[$box getTechLayer] getSpacing $short $long]
        lassign [box_rect $box] bx1 by1 bx2 by2
        if {$by2 == [$die yMax]} {
          set window [list north [expr {$bx1 - $space}] [expr {$by1 - $space}] [expr {$bx2 + $space}] $oy2]
        } elseif {$by1 == [$die yMin]} {
          set window [list south [expr {$bx1 - $space}] $oy1 [expr {$bx2 + $space}] [expr {$by2 + $space}]]
        } elseif {$bx1 == [$die xMin]} {
          set window [list west $ox1 [expr {$by1 - $space}] [expr {$bx2 + $space}] [expr {$by2 + $space}]]
        } elseif {$bx2 == [$die xMax]} {
          set window [list east [expr {$bx1 - $space}] [expr {$by1 - $space}] $ox2 [expr {$by2 + $space}]]
        } else {
          error "pin_access: pin [$bterm getName] does not touch the die edge"
        }
        lappend windows($layer) $window
        lappend pins [list $layer [$bterm getNet] [list $bx1 $by1 $bx2 $by2]]
        incr count
      }
    }
  }

  # Block shapes inside the windows
  # Windows are found through buckets of one micron, and the band of each
  # edge and layer serves as a first filter.
  set bucket $dbu
  set bands {}
  foreach layer [array names windows] {
    foreach window $windows($layer) {
      lassign $window edge wx1 wy1 wx2 wy2
      if {[info exists band($layer,$edge)]} {
        lassign $band($layer,$edge) bx1 by1 bx2 by2
        set band($layer,$edge) [list [expr {min($bx1, $wx1)}] [expr {min($by1, $wy1)}] \
                                     [expr {max($bx2, $wx2)}] [expr {max($by2, $wy2)}]]
      } else {
        set band($layer,$edge) [list $wx1 $wy1 $wx2 $wy2]
      }
      for {set x [expr {$wx1 / $bucket}]} {$x <= $wx2 / $bucket} {incr x} {
        for {set y [expr {$wy1 / $bucket}]} {$y <= $wy2 / $bucket} {incr y} {
          lappend buckets($layer,$x,$y) [lrange $window 1 4]
        }
      }
    }
  }
  foreach key [array names band] {
    lappend bands $band($key)
    lappend layer_bands([lindex [split $key ,] 0]) $band($key)
  }
  set pins_of_net {}
  foreach pin $pins {
    lassign $pin layer net rect
    dict lappend pins_of_net $net [list $layer $rect]
  }

  foreach item [shapes_near $bands] {
    lassign $item layer net rect
    if {![info exists layer_bands($layer)] || ![overlaps_any $rect $layer_bands($layer)]} continue
    lassign $rect x1 y1 x2 y2
    set inside 0
    for {set x [expr {$x1 / $bucket}]} {$x <= $x2 / $bucket && !$inside} {incr x} {
      for {set y [expr {$y1 / $bucket}]} {$y <= $y2 / $bucket && !$inside} {incr y} {
        if {[info exists buckets($layer,$x,$y)] && [overlaps_any $rect $buckets($layer,$x,$y)]} {
          set inside 1
        }
      }
    }
    if {!$inside} continue
    set pieces [list $rect]
    if {[dict exists $pins_of_net $net]} {
      foreach pin [dict get $pins_of_net $net] {
        lassign $pin pin_layer pin_rect
        if {$pin_layer eq $layer} {
          set pieces [concat {*}[lmap piece $pieces { subtract_rect $piece $pin_rect }]]
        }
      }
    }
    foreach piece $pieces {
      dict set kept($layer) $piece 1
    }
  }

  set obs {"  OBS"}
  set pieces 0
  set exact 0
  foreach layer $layers {
    lappend obs "    LAYER $layer ;"
    set rects [list $obstruction($layer)]
    if {[info exists windows($layer)]} {
      set rects [cut_windows $obstruction($layer) $windows($layer)]
    }
    if {[info exists kept($layer)]} {
      set shapes [dict keys $kept($layer)]
      set rects [concat $rects $shapes]
      incr exact [llength $shapes]
    }
    foreach rect $rects {
      lappend obs "     RECT  [join [lmap value $rect { lef_number $value }]] ;"
      incr pieces
    }
  }
  set lines [concat [lrange $lines 0 $start-1] $obs [lrange $lines $end end]]

  set stream [open $path w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "pin_access: $count pin windows, [llength $layers] layers blocked in $pieces rectangles,\
        $exact of them block shapes inside the windows"
}
