# Re-encode routed wires that the detailed router cannot read back
#
# The detailed router reads a net's routing from its wire path by path. Within a path it ends a
# segment where the direction turns, by looking at the next point, but it looks only at plain
# points: where a path turns into a point that carries an end extension (POINT_EXT in the
# wire's encoding), it does not see the turn, joins the start of the first leg to the end of
# the second, and stops with DRT-1010 ("unsupported non-orthogonal wire"). The extraction's
# ordering of the wires writes such paths (run r19 found 1,427 nets with extended points among
# about 29,000). The ECO used to take the wires off every net with an extended point, so the
# detailed routing routed some 1,400 nets that the ECO had not touched, clock nets among them.
#
# Here only the nets with such a turn are re-encoded, and they keep their geometry: each wire
# is read as the router reads it, with the turn into an extended point seen as a turn, and
# written back as one path per segment, via and patch, the form in which the router itself
# writes its routing. Each re-encoded wire is read again both ways and must give the same
# segments, vias and patches as the first reading, or the stage stops.

# The patches of a wire, in order, as offsets from their point
# The decoder's getRect takes its results by reference, which the Tcl interface cannot pass,
# so the offsets come from the wire's own encoding: a patch is one entry with the rectangle
# opcode (14 in its low five bits) holding the first offset, and three operand entries (11)
# holding the others.
proc vd_wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} {
      continue
    }
    set rect [list [$wire getData $i]]
    for {set k 1} {$k <= 3} {incr k} {
      if {([$wire getOpcode [expr {$i + $k}]] & 31) != 11} {
        error "wire_turns: patch at entry $i of net [[$wire getNet] getName] has no operand $k"
      }
      lappend rect [$wire getData [expr {$i + $k}]]
    }
    lappend rects $rect
    incr i 3
  }
  return $rects
}

# Read a wire as the detailed router does
# Returns a list of items in the router's order: {seg layer x1 y1 ext1 x2 y2 ext2 rule},
# {via name tech x y layer rule} and {patch layer x y dx1 dy1 dx2 dy2 rule}, where a via's
# layer is the one its path arrives on and rule is the path's non-default rule or "".
# see_ext_turns 1 sees a turn into an extended point; 0 reads as the router does. Sets
# ::vd_wire_odd when the wire holds what the re-encoding does not carry: short or virtual
# paths, or a point after a via on a path with a rule.
proc vd_read_wire {wire see_ext_turns} {
  set point $::odb::dbWireDecoder_POINT
  set point_ext $::odb::dbWireDecoder_POINT_EXT
  set via_op $::odb::dbWireDecoder_VIA
  set tech_via_op $::odb::dbWireDecoder_TECH_VIA
  set end $::odb::dbWireDecoder_END_DECODE
  set ::vd_wire_odd 0
  set ::vd_wire_type ""
  set items {}
  set rects ""
  set rect_count 0
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set op [$dec next]
  set orth 0
  set ex -1
  set ey -1
  set nx -1
  set ny -1
  set prev_layer NULL
  set layer ""
  set path_layer ""
  set rule ""
  set rule_crossed 0
  while {$op != $end} {
    if {$orth} {
      set has_begin 1
      set bx $ex
      set by $ey
    } else {
      set layer ""
      set has_begin 0
      set bx -1
      set by -1
    }
    set via ""
    set has_end 0
    set begin_in_via 0
    set orth 0
    set bext -1
    set ex -1
    set ey -1
    set eext -1
    set rect {}
    set endpath 0
    while {!$endpath} {
      switch -- $op {
        0 - 1 - 2 - 3 {
          if {$op == 2 || $op == 3} {
            set ::vd_wire_odd 1
          }
          set prev_layer [$dec getLayer]
          set layer [$prev_layer getName]
          set path_layer $layer
          set rule ""
          set rule_crossed 0
          set ::vd_wire_type [$dec getWireType]
        }
        4 - 5 {
          if {$rule_crossed} {
            set ::vd_wire_odd 1
          }
          if {$op == $point_ext} {
            lassign [$dec getPoint_ext] x y ext
          } else {
            lassign [$dec getPoint] x y
            set ext -1
          }
          if {!$has_begin} {
            set bx $x
            set by $y
            set bext $ext
            set has_begin 1
          } else {
            set ex $x
            set ey $y
            set eext $ext
            set has_end 1
          }
        }
        6 - 7 {
          if {$op == $via_op} {
            set v [$dec getVia]
            set via [list [$v getName] 0]
          } else {
            set v [$dec getTechVia]
            set via [list [$v getName] 1]
          }
          set bottom [$v getBottomLayer]
          set top [$v getTopLayer]
          if {$prev_layer ne "NULL" && [$prev_layer getName] eq [$top getName]} {
            set layer [$bottom getName]
          } else {
            set layer [$top getName]
          }
          lappend via $path_layer
          if {$path_layer eq [$top getName]} {
            set path_layer [$bottom getName]
          } else {
            set path_layer [$top getName]
          }
          set rule_crossed [expr {$rule ne ""}]
          if {!$has_begin} {
            set bx $nx
            set by $ny
            set has_begin 1
            set begin_in_via 1
          }
        }
        8 {
          if {$rects eq ""} {
            set rects [vd_wire_rects $wire]
          }
          set rect [lindex $rects $rect_count]
          incr rect_count
        }
        11 {
          set rule [$dec getRule]
        }
      }
      set op [$dec next]
      if {$has_end && ($op == $point || ($see_ext_turns && $op == $point_ext))} {
        lassign [$dec getPoint] x y
        set orth [expr {($bx == $ex) != ($ex == $x)}]
      }
      if {$op <= 3 || $op == $via_op || $op == $tech_via_op || $op == $end || $orth} {
        if {$has_end} {
          set nx $ex
          set ny $ey
        } else {
          set nx $bx
          set ny $by
        }
        set endpath 1
      }
    }
    if {$rect ne {}} {
      lappend items [concat patch $layer $bx $by $rect [list $rule]]
    }
    if {$has_end} {
      lappend items [list seg $layer $bx $by $bext $ex $ey $eext $rule]
    }
    if {$via ne ""} {
      lassign $via name is_tech via_layer
      if {$has_end && !$begin_in_via} {
        lappend items [list via $name $is_tech $ex $ey $via_layer $rule]
      } else {
        lappend items [list via $name $is_tech $bx $by $via_layer $rule]
      }
    }
  }
  return $items
}

# Start a path of the re-encoded wire
proc vd_new_path {enc layer type rule} {
  set layer [[[ord::get_db] getTech] findLayer $layer]
  if {$rule eq ""} {
    $enc newPath $layer $type
  } else {
    $enc newPath $layer $type $rule
  }
}

# Write items of vd_read_wire to a net's wire, one path each
proc vd_write_wire {net items type} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  foreach item $items {
    switch -- [lindex $item 0] {
      seg {
        lassign $item kind layer x1 y1 ext1 x2 y2 ext2 rule
        vd_new_path $enc $layer $type $rule
        if {$ext1 < 0} {
          $enc addPoint $x1 $y1
        } else {
          $enc addPoint $x1 $y1 $ext1
        }
        if {$ext2 < 0} {
          $enc addPoint $x2 $y2
        } else {
          $enc addPoint $x2 $y2 $ext2
        }
      }
      via {
        lassign $item kind name is_tech x y layer rule
        if {$is_tech} {
          set v [$tech findVia $name]
        } else {
          set v [$block findVia $name]
        }
        vd_new_path $enc $layer $type $rule
        $enc addPoint $x $y
        if {$is_tech} {
          $enc addTechVia $v
        } else {
          $enc addVia $v
        }
      }
      patch {
        lassign $item kind layer x y dx1 dy1 dx2 dy2 rule
        vd_new_path $enc $layer $type $rule
        $enc addPoint $x $y
        $enc addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $enc end
}

# Does a wire hold an extended point?
proc vd_has_ext_point {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set end $::odb::dbWireDecoder_END_DECODE
  while {[set op [$dec next]] != $end} {
    if {$op == $::odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}

# Re-encode every signal net whose wire the router would misread
# A net whose wire holds what the re-encoding does not carry, or that reads back differently,
# loses its wires instead and is routed again from its guides, as all nets with an extended
# point did before.
proc vd_split_extended_turns {} {
  set split 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || ![vd_has_ext_point $wire]} {
      continue
    }
    set items [vd_read_wire $wire 1]
    set type $::vd_wire_type
    set odd $::vd_wire_odd
    if {[vd_read_wire $wire 0] eq $items} {
      continue
    }
    if {!$odd && ![catch {vd_write_wire $net $items $type} message]} {
      set same 1
      foreach see {1 0} {
        if {[vd_read_wire [$net getWire] $see] ne $items} {
          set same 0
        }
      }
      if {$same} {
        incr split
        continue
      }
      set message "reads back differently"
    } elseif {$odd} {
      set message "holds a short or virtual path, or a rule across a via"
    }
    puts "wire_turns: net [$net getName] $message, its wires are taken off"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend unrouted [$net getName]
  }
  puts "wire_turns: $split nets re-encoded at turns into extended points, [llength $unrouted] nets unrouted"
  return $split
}

# The routing of every signal net, as segments and vias without direction or order
proc vd_wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial]} {
      continue
    }
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] {}
      continue
    }
    set shapes {}
    foreach item [vd_read_wire $wire 1] {
      switch -- [lindex $item 0] {
        seg {
          lassign $item kind layer x1 y1 ext1 x2 y2 ext2
          if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $x1 $y1] x1 y1 x2 y2
          }
          lappend shapes [list $layer $x1 $y1 $x2 $y2]
        }
        via {
          lappend shapes [lrange $item 1 4]
        }
      }
    }
    dict set signatures [$net getName] [lsort -unique $shapes]
  }
  return $signatures
}

# Report which nets a detailed routing changed
# before: vd_wire_signatures ahead of the routing. Nets that had no wires ahead of it and have
# some after it are the ECO's own (changed, new or unrouted); the others had wires that the
# router was asked to keep, and any change to them is the router's own repair of a violation
# near the ECO's work.
proc vd_report_rerouted {before label} {
  set after [vd_wire_signatures]
  set own 0
  set changed {}
  set clock {}
  dict for {name shapes} $before {
    if {$shapes eq {}} {
      if {[dict exists $after $name] && [dict get $after $name] ne {}} {
        incr own
      }
      continue
    }
    if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
      lappend changed $name
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock $name
      }
    }
  }
  puts "wire_turns: $label routed $own nets without wires and changed the wires of [llength $changed] other nets, [llength $clock] of them clock nets[expr {[llength $clock] ? ": [lrange $clock 0 19]" : ""}]"
}
