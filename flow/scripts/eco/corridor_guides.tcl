# Route guides for the ECO's rerouted nets that the incremental global router sent round the SRAMs
#
# In the ECO's session the incremental global router routes the nets that lost their wires
# around every other net's routed wires. In the channel between the north and south SRAM rows,
# which the routed nets fill, it found no room and sent them round the macros: in run r46's
# ECO, u_survivor/net5693, a two-pin net of 321 um along the channel, got guides down the
# 10 um slot between survivor bank 3 and the delay memory and along the die's south edge, 441 um
# past its pins in x and 491 um in y. Its routed wire went from 74 fF before the ECO to 404 fF,
# and five such nets gave 21 slew violations after the ECO at ss_100C_1v60 (0 on the ECO's own
# placement estimates). The original global routing, with congestion iterations, routed the
# same net straight along the channel.
#
# So every net without wires whose guides reach more than 20 global-routing cells (138 um) past
# its pins' bounding box gets, in place of them, one guide per routing layer, li1 to met4, on that
# box widened by one cell on each side, within the die. The detailed router then routes it
# inside the box, moving neighbours' wires where it must, as it does for every rerouted net.
#
# A net whose pins' box crosses a macro keeps the router's own guides. The SRAMs obstruct li1
# to met3 and most of met4, so a box guide over one lets the detailed router lay wire across the
# macro: in run r56's timing ECO, u_output/eco_late_slew_net_18053, a slew-repair net with pins
# on both sides of the sample delay, got a box over the macro from its south to its north edge,
# and detailed routing held a met2 short against the macro's obstruction through 64 iterations.
# For such a net the way round the macro is the route, and the global router's guides follow it.
# "Crosses" means the pins' box enters the macro deeper than one global-routing cell on both
# axes, so that a net to a pin on a macro's edge, or one along a channel, still gets its box.

proc vd_gcell_step {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  if {[llength $xs] < 2} {
    error "corridor_guides: no global-routing grid in the database"
  }
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# The bounding box of a net's pins, as {xmin ymin xmax ymax} in database units
proc vd_pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    set box [vd_box_union $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    set box [vd_box_union $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
  }
  return $box
}

proc vd_box_union {a b} {
  if {$a eq ""} {
    return $b
  }
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
}

# How far a net's guides reach past its pins' box, in database units (x and y added)
proc vd_guide_excess {net pins} {
  set box {}
  foreach guide [$net getGuides] {
    set b [$guide getBox]
    set box [vd_box_union $box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]
  }
  if {$box eq ""} {
    return -1
  }
  lassign $box gx0 gy0 gx1 gy1
  lassign $pins px0 py0 px1 py1
  return [expr {max(0, $px0 - $gx0) + max(0, $gx1 - $px1) + max(0, $py0 - $gy0) + max(0, $gy1 - $py1)}]
}

# The macro whose box a pins' box enters deeper than margin on both axes, or "" if none
proc vd_crossed_macro {pins macros margin} {
  lassign $pins px0 py0 px1 py1
  foreach macro $macros {
    set b [$macro getBBox]
    set dx [expr {min($px1, [$b xMax]) - max($px0, [$b xMin])}]
    set dy [expr {min($py1, [$b yMax]) - max($py0, [$b yMin])}]
    if {$dx > $margin && $dy > $margin} {
      return $macro
    }
  }
  return ""
}

# Replace the detoured guides of the nets without wires; returns the nets changed
proc vd_corridor_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set step [vd_gcell_step]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "corridor_guides: no macro in the database"
  }
  set kept 0
  set layers {}
  foreach name {li1 met1 met2 met3 met4} {
    lappend layers [$tech findLayer $name]
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set pins [vd_pin_box $net]
    set excess [vd_guide_excess $net $pins]
    # Guides reach a cell or two past the pins as a rule (91 of the 199 rerouted nets in run r46's
    # ECO reached 14 to 64 um past them), and the original global routing also goes round the
    # macros for some nets (up to 127 um past the pins in run r46's routed database); the six nets
    # sent round the SRAMs reached 486 to 943 um past theirs.
    if {$excess <= 20 * $step} {
      continue
    }
    set macro [vd_crossed_macro $pins $macros $step]
    if {$macro ne ""} {
      incr kept
      puts [format "corridor_guides: %s guides reached %.1f um past its pins; its pins' box crosses %s, so the router's guides stay" \
        [$net getName] [expr {$excess / 1000.0}] [$macro getName]]
      continue
    }
    lassign $pins x0 y0 x1 y1
    set x0 [expr {max([$die xMin], (int(floor(double($x0) / $step)) - 1) * $step)}]
    set y0 [expr {max([$die yMin], (int(floor(double($y0) / $step)) - 1) * $step)}]
    set x1 [expr {min([$die xMax], (int(ceil(double($x1) / $step)) + 1) * $step)}]
    set y1 [expr {min([$die yMax], (int(ceil(double($y1) / $step)) + 1) * $step)}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set layer [lindex $layers $i]
      set via_layer [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $via_layer $rect 0
    }
    lappend changed [$net getName]
    puts [format "corridor_guides: %s guides reached %.1f um past its pins, now on its pins' box (%.1f x %.1f um)" \
      [$net getName] [expr {$excess / 1000.0}] [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
  }
  puts "corridor_guides: [llength $changed] nets routed on their pins' box, $kept across a macro kept the router's guides"
  return $changed
}
