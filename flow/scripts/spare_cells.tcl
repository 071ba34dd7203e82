# Spare cell clusters
#
# Placed after global placement and before the clock tree, so that a later metal-only
# change finds gates and flip-flops near every register. A cluster holds the cells below,
# all from the restricted list, about 154 um2. A conb_1 ties every spare input low. Logic
# spares are dont_touch. Spare flip-flops stay free for the tree builder (a dont_touch
# flip-flop stops it): their clock pins join the clock port of their area, so that they
# become sinks of its tree, and they are spliced into the scan chains with D tied low.
#
# Anchors, found by query of the macros and the registers:
# - the west region on a grid of tiles no wider than 250 um and no taller than 350 um, one
#   cluster at the middle of each, so that no point of a tile lies more than about 215 um
#   from it;
# - the spine at the middle of each macro column;
# - the south channel in segments of at most 450 um, one cluster at the centroid of each
#   segment's registers (the middle if it has none);
# - the north channel, which holds the register port where register changes land, in
#   segments of at most 160 um, one cluster at the middle of each along x (at the centroid
#   of its registers across), so that every point of the channel has two clusters within
#   reach: one for a change to take and one that stays whole. In segments of 450 um the
#   register s_axi_rdata[20] at the channel's east end had one cluster within reach, which
#   ECO 1 took;
# - a reserve for register changes in the north channel, at the point nearest the
#   CONTROL register and the set register, the place that the first metal-only change
#   was planned for.
# Each cluster's flip-flops take the clock of most registers within reach of it. The
# script then checks that every register lies within reach of a cluster whose flip-flops
# share its clock, and adds a cluster at any register that does not.

set ::vd_spare_kinds {
  ff0   sky130_fd_sc_hd__sdfxtp_2
  ff1   sky130_fd_sc_hd__sdfxtp_2
  inv0  sky130_fd_sc_hd__inv_2
  inv1  sky130_fd_sc_hd__inv_2
  nand0 sky130_fd_sc_hd__nand2_2
  nand1 sky130_fd_sc_hd__nand2_2
  nor0  sky130_fd_sc_hd__nor2_2
  nor1  sky130_fd_sc_hd__nor2_2
  mux   sky130_fd_sc_hd__mux2_2
  aoi   sky130_fd_sc_hd__a21oi_2
  oai   sky130_fd_sc_hd__o21ai_2
  xnor  sky130_fd_sc_hd__xnor2_2
  buf   sky130_fd_sc_hd__buf_4
  dly   sky130_fd_sc_hd__dlygate4sd3_1
  tie   sky130_fd_sc_hd__conb_1
}
# Reach from a register to a cluster with a flip-flop on its clock, in um
set ::vd_spare_reach 250.0
# Clusters held for register changes at the register port
# A new register field of a few bits with its write enable, read-back and a 2:1 select
# at each bit that it steers takes about seven clusters: three for five flip-flops with
# their enables, two for the read-back, two for four selects, which at most three fit in
# one cluster. One more stays free. They stand in a row, 26 um apart.
set ::vd_spare_reserve 8
set ::vd_spare_reserve_pitch 26.0

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc vd_spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "spare_cells: no clock port behind [[$iterm getInst] getName]"
}

# Return the registers as lists of name, clock port, x and y in um
proc vd_spare_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [vd_spare_clock_port $clock] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $registers
}

# Return the anchors of a strip cut into segments of at most a length along x
# With middle set, each anchor's x is its segment's middle; else its registers' centroid.
proc vd_spare_strip {name lx ly ux uy registers {length 450.0} {middle 0}} {
  set count [expr {max(1, int(ceil(($ux - $lx) / $length)))}]
  set step [expr {($ux - $lx) / $count}]
  set anchors {}
  for {set i 0} {$i < $count} {incr i} {
    set slx [expr {$lx + $i * $step}]
    set sux [expr {$slx + $step}]
    set sx 0.0
    set sy 0.0
    set n 0
    foreach register $registers {
      lassign $register - - x y
      if {$x >= $slx && $x < $sux && $y >= $ly && $y < $uy} {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n > 0 && $middle} {
      lappend anchors [list $name$i [expr {($slx + $sux) / 2.0}] [expr {$sy / $n}] [list $slx $ly $sux $uy]]
    } elseif {$n > 0} {
      lappend anchors [list $name$i [expr {$sx / $n}] [expr {$sy / $n}] [list $slx $ly $sux $uy]]
    } else {
      lappend anchors [list $name$i [expr {($slx + $sux) / 2.0}] [expr {($ly + $uy) / 2.0}] \
        [list $slx $ly $sux $uy]]
    }
  }
  return $anchors
}

# Return the clock port of most registers in an anchor's own area
# A cluster in the north channel serves the register port there, though the west region
# beside it holds more core registers within reach.
proc vd_spare_clock_at {x y box registers} {
  lassign $box lx ly ux uy
  set votes {}
  set nearest ""
  set best 1e12
  foreach register $registers {
    lassign $register - clock rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$rx >= $lx && $rx < $ux && $ry >= $ly && $ry < $uy} {
      dict incr votes $clock
    }
    if {$distance < $best} {
      set best $distance
      set nearest $clock
    }
  }
  if {[dict size $votes] == 0} {
    return $nearest
  }
  set winner ""
  set most -1
  foreach clock [lsort [dict keys $votes]] {
    if {[dict get $votes $clock] > $most} {
      set most [dict get $votes $clock]
      set winner $clock
    }
  }
  return $winner
}

# Return the row under a point, or the nearest row
proc vd_spare_row {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {max(0.0, max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu)))}]
    set dy [expr {max(0.0, max([$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu)))}]
    set away [expr {hypot($dx, $dy)}]
    if {$away < $distance} {
      set distance $away
      set best $row
    }
  }
  return $best
}

# Make one cluster at a point and return its flip-flops
# The cells stand in three rows of about 19 um from the point; the detailed placer
# legalizes them next to it.
proc vd_spare_cluster {name x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row [vd_spare_row $x $y]
  set row_height [$row getBBox]
  set row_height [expr {([$row_height yMax] - [$row_height yMin]) / double($dbu)}]
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_lo]
  [$tie findITerm LO] connect $low
  set flops {}
  set cursor 0.0
  set line 0
  foreach {kind master_name} $::vd_spare_kinds {
    if {$kind eq "tie"} {
      set inst $tie
    } else {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare_cells: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${name}_$kind]
    }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$cursor + $width > 20.0} {
      set cursor 0.0
      incr line
    }
    set place_row [vd_spare_row [expr {$x + $cursor}] [expr {$y + $line * $row_height}]]
    set site_width [expr {[[$place_row getSite] getWidth] / double($dbu)}]
    lassign [$place_row getOrigin] origin_x origin_y
    set px [expr {$origin_x + round(($x + $cursor - $origin_x / double($dbu)) / $site_width) * $site_width * $dbu}]
    $inst setOrient [$place_row getOrient]
    $inst setLocation [expr {round($px)}] $origin_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
    if {[string match ff* $kind]} {
      foreach pin {D} {
        [$inst findITerm $pin] connect $low
      }
      [$inst findITerm CLK] connect $clock_net
      lappend flops $inst
    } elseif {$kind ne "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
  }
  return $flops
}

# Return the scan input pin that a net reaches, through buffers, or an empty string
# Port buffers and the timing-driven placer's buffers stand on scan nets.
proc vd_spare_next_scan_pin {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "" && [$inst findITerm X] ne "NULL"
            && [llength [$inst getITerms]] <= 6 && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Return the scan chains as lists of flip-flops, from each scan input
proc vd_spare_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set members {}
    set net [$scan_in getNet]
    while {[set iterm [vd_spare_next_scan_pin $net]] ne ""} {
      set next [$iterm getInst]
      lappend members $next
      set net [[$next findITerm Q] getNet]
      if {[llength $members] > 100000} {
        error "spare_cells: scan chain $chain does not end"
      }
    }
    lappend chains $members
  }
  return $chains
}

proc vd_spare_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {[$core xMin] / double($dbu)}]
  set core_ly [expr {[$core yMin] / double($dbu)}]
  set core_ux [expr {[$core xMax] / double($dbu)}]
  set core_uy [expr {[$core yMax] / double($dbu)}]

  # Macro rows and channels
  set middle [expr {($core_ly + $core_uy) / 2.0}]
  set west_ux $core_ux
  set north_ly $core_uy
  set south_uy $core_ly
  set spine_ly $core_ly
  set spine_uy $core_uy
  set north_lx $core_ux
  set north_ux $core_lx
  set south_lx $core_ux
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] lx ly ux uy
    set west_ux [expr {min($west_ux, $lx)}]
    if {$ly > $middle} {
      set spine_uy [expr {min($spine_uy, $ly)}]
      # The north channel lies over the highest-reaching gap between a macro and the core edge
      if {$core_uy - $uy > 14.0} {
        set north_ly $uy
        set north_lx $lx
        set north_ux $ux
      }
    } else {
      set spine_ly [expr {max($spine_ly, $uy)}]
      if {$ly - $core_ly > 14.0} {
        set south_uy $ly
        set south_lx [expr {min($south_lx, $lx)}]
      }
    }
  }
  puts [format "spare_cells: west region to %.1f, spine %.1f to %.1f, north channel %.1f to %.1f over %.1f, south channel %.1f to %.1f under %.1f" \
    $west_ux $spine_ly $spine_uy $north_lx $north_ux $north_ly $south_lx $core_ux $south_uy]

  set registers [vd_spare_registers]

  # West grid
  set anchors {}
  set columns [expr {int(ceil(($west_ux - $core_lx) / 250.0))}]
  set rows [expr {int(ceil(($core_uy - $core_ly) / 350.0))}]
  set tile_w [expr {($west_ux - $core_lx) / $columns}]
  set tile_h [expr {($core_uy - $core_ly) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tlx [expr {$core_lx + $column * $tile_w}]
      set tly [expr {$core_ly + $row * $tile_h}]
      lappend anchors [list w[expr {$row * $columns + $column}] \
        [expr {$tlx + 0.5 * $tile_w}] [expr {$tly + 0.5 * $tile_h}] \
        [list $tlx $tly [expr {$tlx + $tile_w}] [expr {$tly + $tile_h}]]]
    }
  }
  puts [format "spare_cells: west grid of %d x %d tiles, %.1f x %.1f um" $columns $rows $tile_w $tile_h]

  # Spine, one cluster at the middle of each macro column
  # Clusters at the registers' centroid stood 35 um from the address channel between the
  # survivor bank and the sample delay, whose mouth global routing then overflowed (run r51).
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] / double($dbu) > $middle} {
      lappend columns [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
    }
  }
  set index 0
  foreach column [lsort -real -index 0 $columns] {
    lassign $column lx ux
    lappend anchors [list s$index [expr {($lx + $ux) / 2.0}] [expr {($spine_ly + $spine_uy) / 2.0}] \
      [list $lx $spine_ly $ux $spine_uy]]
    incr index
  }

  # North and south channels
  lappend anchors {*}[vd_spare_strip n $north_lx $north_ly $north_ux $core_uy $registers 160.0 1]
  lappend anchors {*}[vd_spare_strip e $south_lx $core_ly $core_ux $south_uy $registers]

  # Reserve at the register port, at the point of the north channel nearest the CONTROL
  # and set registers
  set sx 0.0
  set sy 0.0
  set n 0
  foreach register $registers {
    lassign $register name - x y
    if {[string match *ctrl_shift* $name] || [string match *set_q* $name]} {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if {$n == 0} {
    error "spare_cells: no CONTROL or set register found for the reserve"
  }
  # The reserve keeps to the channel's upper rows: in its lower rows, over the parameter
  # store's port 0 pins, global routing overflowed (run r51).
  set reserve_x [expr {min(max($sx / $n, $north_lx + 10.0), $north_ux - 10.0)}]
  for {set i 0} {$i < $::vd_spare_reserve} {incr i} {
    lappend anchors [list r$i [expr {$reserve_x + $i * $::vd_spare_reserve_pitch}] [expr {$core_uy - 9.0}] \
      [list $north_lx $north_ly $north_ux $core_uy]]
  }

  # Clock of each anchor
  set placed {}
  foreach anchor $anchors {
    lassign $anchor name x y box
    lappend placed [list $name $x $y [vd_spare_clock_at $x $y $box $registers]]
  }

  # Reach: add a cluster at each register out of reach of its clock's clusters
  set added 0
  foreach register $registers {
    lassign $register rname clock rx ry
    set reached 0
    foreach cluster $placed {
      lassign $cluster - cx cy cclock
      if {$cclock eq $clock && hypot($cx - $rx, $cy - $ry) <= $::vd_spare_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend placed [list x$added $rx $ry $clock]
      puts [format "spare_cells: cluster x%d added at %s (%.1f, %.1f), out of reach" $added $rname $rx $ry]
      incr added
    }
  }

  # Build the clusters
  set chains [vd_spare_chains]
  set chain_of {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach inst [lindex $chains $chain] {
      dict set chain_of [$inst getName] $chain
    }
  }
  set lengths [lmap members $chains {llength $members}]
  # Clusters on the register clock go first: only one chain holds that clock, so the
  # core clock's spares can then even the chains out
  set register_clock [lindex [lsort -integer -index 0 [lmap clock [lsort -unique [lmap r $registers {lindex $r 1}]] {
    list [llength [lsearch -all -index 1 $registers $clock]] $clock}]] 0 1]
  set placed [concat [lsearch -all -inline -index 3 $placed $register_clock] \
    [lsearch -all -inline -not -index 3 $placed $register_clock]]
  set area 0.0
  foreach cluster $placed {
    lassign $cluster name x y clock
    set clock_net [[$block findBTerm $clock] getNet]
    set flops [vd_spare_cluster $name $x $y $clock_net]
    foreach inst [$block getInsts] {
      if {[string match spare_${name}_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      }
    }
    puts [format "spare_cells: cluster %-4s at (%7.1f, %6.1f), flip-flops on %s" $name $x $y $clock]

    # Splice each flip-flop into the shortest chain among the nearest flip-flops of its
    # clock, ahead of one of them, so that no chain changes clock more often
    foreach flop $flops {
      set candidates {}
      foreach register $registers {
        lassign $register rname rclock rx ry
        if {$rclock ne $clock || ![dict exists $chain_of $rname]} {
          continue
        }
        lappend candidates [list [expr {hypot($rx - $x, $ry - $y)}] $rname]
      }
      set candidates [lrange [lsort -real -index 0 $candidates] 0 47]
      set best ""
      foreach candidate $candidates {
        set rname [lindex $candidate 1]
        set chain [dict get $chain_of $rname]
        set follower [[$block findInst $rname] findITerm SCD]
        if {$best eq "" || [lindex $lengths $chain] < [lindex $lengths [lindex $best 0]]} {
          set best [list $chain $follower]
        }
      }
      if {$best eq ""} {
        error "spare_cells: no scan flip-flop on $clock near cluster $name"
      }
      # The spare takes the scan input and scan enable of the flip-flop before which it stands
      lassign $best chain follower
      [$flop findITerm SCD] connect [$follower getNet]
      [$flop findITerm SCE] connect [[[$follower getInst] findITerm SCE] getNet]
      set out [odb::dbNet_create $block "[$flop getName]_q"]
      [$flop findITerm Q] connect $out
      $follower disconnect
      $follower connect $out
      dict set chain_of [$flop getName] $chain
      lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    }
  }
  # Connect the supplies, then keep the logic spares and ties as they are
  # global_connect leaves dont_touch cells alone, so it comes first.
  global_connect
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spare_cells: $kept logic spares and ties set dont_touch"
  puts [format "spare_cells: %d clusters (%d added for reach), %.0f um2; scan chains of %s flip-flops" \
    [llength $placed] $added $area [join $lengths {, }]]
}

# A session that only needs the procedures sets vd_spare_define_only first
if {![info exists ::vd_spare_define_only]} {
  vd_spare_cells
}
