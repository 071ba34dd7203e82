# Floorplan and scan targets of the placed slice

set results {}

# Record one check's outcome
# Read the open items that the project lists for its own checks
# A row "floorplan_NAME reason" in signoff/pending marks the miss of check NAME (spaces as
# underscores) as known, so that it is reported as OPEN and does not fail the run.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan_(\S+)\s+\S} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

proc judge {name passed detail} {
  global results pending
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed && [string map {" " _} $name] in $pending} {
    set verdict OPEN
  }
  lappend results [list $verdict $name $detail]
  puts [format "%-4s %-34s %s" $verdict $name $detail]
}

# Return the area in um2 of the part of a box inside another
proc overlap {box other} {
  lassign $box lx ly ux uy
  lassign $other olx oly oux ouy
  set width [expr {min($ux, $oux) - max($lx, $olx)}]
  set height [expr {min($uy, $ouy) - max($ly, $oly)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Return the clock port behind a clock pin
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Return the input port behind a net, through buffers and delay cells
proc driving_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {!([string match "*buf_*" $master_name] || [string match "*dlygate*" $master_name]
        || [string match "*dlymetal*" $master_name])} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Return the pins that a net reaches, through buffers, and the ports it drives
proc sinks {net} {
  set pins {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "*buf_*" $master_name] || [string match "*dlygate*" $master_name]
        || [string match "*dlymetal*" $master_name]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lassign [sinks $output] more_pins more_ports
        lappend pins {*}$more_pins
        lappend ports {*}$more_ports
      }
    } else {
      lappend pins $iterm
    }
  }
  return [list $pins $ports]
}

foreach name {VD_PLACED VD_SYNTH_STAT VD_REPORT MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
puts "Checking $::env(VD_PLACED)"
read_db $::env(VD_PLACED)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Outline
set aspect [expr {$core_width / $core_height}]
judge outline [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
  [format "core %.1f x %.1f um, width over height %.2f (1.8 to 2.2)" $core_width $core_height $aspect]

# Collect the macros by role
# Port 0 of each survivor bank faces the spine; the middle column's banks are mirrored in x so
# that port 0's address pins face the address channel on their east side (doc/floorplan.rst,
# Macros).
set roles {
  param {*u_param_ram*} MX north
  surv0 {*u_bank0*} MY north
  surv1 {*u_bank1*} R0 north
  surv2 {*u_bank2*} MX south
  surv3 {*u_bank3*} R180 south
  delay {*u_delay_ram*} MX south
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
  }
}
judge "macro count" [expr {[llength $macros] == 6}] "[llength $macros] macros"
set box {}
foreach {role pattern orientation row} $roles {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    judge "macro $role" 0 "$pattern names [llength $found] macros"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set bbox [$inst getBBox]
  dict set box $role [list [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] \
    [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}]]
  judge "orientation $role" [expr {[$inst getOrient] eq $orientation}] \
    "[$inst getName] is [$inst getOrient], wanted $orientation"
  set status [$inst getPlacementStatus]
  judge "placed $role" [expr {$status in {FIRM LOCKED COVER}}] "status $status"
}
set complete [expr {[dict size $box] == 6}]
if {!$complete} {
  judge "macro roles" 0 "the macros can't be told apart, so the region and pin checks did not run"
}

if {$complete} {
  # Row boxes
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend rows [list [expr {[$row_box xMin] / $dbu}] [expr {[$row_box yMin] / $dbu}] \
      [expr {[$row_box xMax] / $dbu}] [expr {[$row_box yMax] / $dbu}]]
  }

  # Macro legality and edge gaps
  # A strip under 14 um between a macro and a core edge must hold no row, since its rows
  # would get no taps and its cells would put their nets across the macro.
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / $dbu}]
  dict for {role macro_box} $box {
    lassign $macro_box lx ly ux uy
    set inside [expr {$lx >= $core_lx - 1e-6 && $ly >= $core_ly - 1e-6 && $ux <= $core_ux + 1e-6 && $uy <= $core_uy + 1e-6}]
    set on_grid [expr {abs($lx / $grid - round($lx / $grid)) < 1e-3 && abs($ly / $grid - round($ly / $grid)) < 1e-3}]
    judge "legal $role" [expr {$inside && $on_grid}] "inside the core $inside, on the grid $on_grid"
    set strips [list \
      [list $core_lx $ly $lx $uy] [list $lx $core_ly $ux $ly] \
      [list $ux $ly $core_ux $uy] [list $lx $uy $ux $core_uy]]
    set gaps {}
    foreach strip $strips {
      lassign $strip slx sly sux suy
      set gap [expr {min($sux - $slx, $suy - $sly)}]
      if {$gap <= 1e-3 || $gap >= 14.0} {
        continue
      }
      set row_area 0.0
      foreach row $rows {
        set row_area [expr {$row_area + [overlap $strip $row]}]
      }
      if {$row_area > 1e-3} {
        lappend gaps [format "%.2f um with rows" $gap]
      }
    }
    judge "edge gap $role" [expr {[llength $gaps] == 0}] \
      "strips under 14 um to a core edge that hold rows: [expr {[llength $gaps] ? $gaps : {none}}]"
    set offset [expr {fmod($uy - 0.8, 6.9)}]
    set offset [expr {min($offset, 6.9 - $offset)}]
    judge "top edge $role" [expr {$offset < 0.01}] [format "top %.3f, %.3f um from 0.8 + k x 6.9" $uy $offset]
  }

  # Address channels
  # Each is a routing channel of at least 10 um with no rows, so that no cell blocks the pins.
  foreach {left right} {param surv0 surv0 surv1 surv2 surv3 surv3 delay} {
    lassign [dict get $box $left] llx lly lux luy
    lassign [dict get $box $right] rlx rly rux ruy
    set channel_box [list $lux [expr {max($lly, $rly)}] $rlx [expr {min($luy, $ruy)}]]
    set row_area 0.0
    foreach row $rows {
      set row_area [expr {$row_area + [overlap $channel_box $row]}]
    }
    judge "channel $left-$right" [expr {$rlx - $lux >= 10.0 && $row_area < 1e-3}] \
      [format "%.2f um on the address side (10 at least), %.0f um2 of rows (none)" [expr {$rlx - $lux}] $row_area]
  }
  foreach role {param surv0 surv1} {
    set north [lindex [dict get $box $role] 1]
    foreach other {surv2 surv3 delay} {
      if {[lindex [dict get $box $other] 3] >= $north} {
        judge "rows $role-$other" 0 "the north row does not clear the south row"
      }
    }
  }

  # Regions
  # Each column's spine runs between its own macros.
  set west_ux [lindex [dict get $box param] 0]
  proc column_spine {box south north} {
    lassign [dict get $box $south] slx sly sux suy
    lassign [dict get $box $north] nlx nly nux nuy
    return [list $slx $suy $sux $nly]
  }
  set regions [list \
    west [list $core_lx $core_ly $west_ux $core_uy] \
    "spine west" [column_spine $box surv2 param] \
    "spine middle" [column_spine $box surv3 surv0] \
    "spine east" [column_spine $box delay surv1]]
  set channels {}
  foreach {left right} {param surv0 surv0 surv1 surv2 surv3 surv3 delay} {
    lassign [dict get $box $left] llx lly lux luy
    lassign [dict get $box $right] rlx rly rux ruy
    lappend channels "$left-$right" [list $lux [expr {max($lly, $rly)}] $rlx [expr {min($luy, $ruy)}]]
  }

  # Cells at the SRAM pins that face the channels toward the edges
  # The output registers capture the sample delay's read word within the 120 um that the
  # SRAM's 27.56 fF allows. The register port logic lies within a dfxtp_2's 250 um of the
  # parameter store's port 0, and timing repair buffers the read pins whose loads it leaves
  # beyond 120 um.
  proc pin_cells {inst_name pin_pattern} {
    set found {}
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      return $found
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![regexp $pin_pattern $pin] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] valid pin_x pin_y
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set cell_box [[$other getInst] getBBox]
          lappend found [list $pin $pin_x $pin_y [$cell_box xMin] [$cell_box yMin] [[$other getInst] getName]]
        }
      }
    }
    return $found
  }
  set far {}
  set read_cells [pin_cells u_sample_delay/u_delay_ram.u_sram {^dout1\[}]
  foreach cell $read_cells {
    lassign $cell pin pin_x pin_y cell_x cell_y name
    set distance [expr {(abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / $dbu}]
    if {$distance > 120.0} {
      lappend far [format "%s %.0f um from %s" $name $distance $pin]
    }
  }
  judge "read word capture" [expr {[llength $read_cells] > 0 && [llength $far] == 0}] \
    "[llength $read_cells] cells on the sample delay's read pins, [llength $far] over 120 um away[expr {[llength $far] ? ": [lrange $far 0 4]" : ""}]"
  set far {}
  set port_cells [pin_cells u_regs/u_param_ram.u_sram {^(din0|dout0)\[}]
  foreach cell $port_cells {
    lassign $cell pin pin_x pin_y cell_x cell_y name
    set distance [expr {(abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / $dbu}]
    if {$distance > 250.0} {
      lappend far [format "%s %.0f um from %s" $name $distance $pin]
    }
  }
  judge "register port at port 0" [expr {[llength $port_cells] > 0 && [llength $far] == 0}] \
    "[llength $port_cells] cells on the parameter store's din0 and dout0, [llength $far] over 250 um away[expr {[llength $far] ? ": [lrange $far 0 4]" : ""}]"

  # Cell area by region
  set cell_area 0.0
  set tap_area 0.0
  set region_area {}
  foreach {name region} [concat $regions $channels] {
    dict set region_area $name 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set cell_box [list [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] \
      [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}]]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    # Fill and decap cells take the rows' free sites after placement, so they count as free.
    if {[string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} {
      continue
    }
    set is_tap [string match "*tap*" [$master getName]]
    if {$is_tap} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    foreach {name region} [concat $regions $channels] {
      set part [overlap $cell_box $region]
      if {$part > 0} {
        dict set region_area $name [expr {[dict get $region_area $name] + $part}]
      }
    }
  }
  set free_area [expr {$core_width * $core_height - $macro_area}]

  # Starting utilization from the synthesized netlist
  set stat [open $::env(VD_SYNTH_STAT)]
  set text [read $stat]
  close $stat
  if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $text -> chip_area]} {
    judge "start utilization" 0 "no chip area in $::env(VD_SYNTH_STAT)"
  } else {
    set start [expr {($chip_area - $macro_area) / $free_area}]
    judge "start utilization" [expr {$start <= 0.49}] \
      [format "synthesized %.0f um2 over %.0f um2 free, %.1f%% (49 at most)" \
        [expr {$chip_area - $macro_area}] $free_area [expr {100 * $start}]]
  }

  # Frozen outline
  # RTL freeze fixed the die at 46% starting utilization of the netlist then (235,162 um2,
  # from abc_area.script). Synthesis has run abc_speed.script since, which leaves the same RTL
  # smaller in the same outline, so the die is held to the frozen figure.
  set die [$block getDieArea]
  set die_area [expr {([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin]) / $dbu / $dbu}]
  judge "frozen outline" [expr {abs($die_area - 1713781.0) <= 1.0}] \
    [format "die %.1f x %.1f um, %.0f um2 (1,713,781 at RTL freeze)" \
      [expr {([$die xMax] - [$die xMin]) / $dbu}] [expr {([$die yMax] - [$die yMin]) / $dbu}] $die_area]
  judge "placed utilization" [expr {$cell_area / $free_area <= 0.60}] \
    [format "%.0f um2 of cells and %.0f um2 of taps over %.0f um2 free, %.1f%% (60 at most)" \
      $cell_area $tap_area $free_area [expr {100 * $cell_area / $free_area}]]
  # Region densities over the rows that the region holds, taps included
  foreach {name region} $regions {
    set area 0.0
    foreach row $rows {
      set area [expr {$area + [overlap $region $row]}]
    }
    if {$area <= 0.0} {
      judge "density $name" 0 "the region holds no rows"
      continue
    }
    # The west region holds the BMU and the add-compare-select array, and its bound is
    # derived in the floorplan document. The spine's parts start at about 60%.
    set bound [expr {$name eq "west" ? 0.76 : 0.65}]
    set density [expr {[dict get $region_area $name] / $area}]
    judge "density $name" [expr {$density <= $bound}] \
      [format "%.1f%% of %.0f um2 of rows (%.0f at most)" [expr {100 * $density}] $area [expr {100 * $bound}]]
  }
  foreach {name region} $channels {
    lassign $region lx ly ux uy
    set area [expr {($ux - $lx) * ($uy - $ly)}]
    set density [expr {[dict get $region_area $name] / $area}]
    judge "channel fill $name" [expr {$density <= 0.10}] \
      [format "%.1f%% of %.0f um2 holds cells (10 at most)" [expr {100 * $density}] $area]
  }

  # Pin sides
  set misplaced {}
  set counts {west 0 east 0 north 0 south 0}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name unplaced"
      continue
    }
    set pin_box [[lindex $bpins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set die [$block getDieArea]
    set distances [list west [expr {$x - [$die xMin] / $dbu}] east [expr {[$die xMax] / $dbu - $x}] \
      south [expr {$y - [$die yMin] / $dbu}] north [expr {[$die yMax] / $dbu - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr counts $side
    if {[string match in_* $name]} {
      set wanted west
    } elseif {[string match out_* $name]} {
      set wanted east
    } else {
      set wanted north
    }
    if {$side ne $wanted} {
      lappend misplaced "$name on $side"
    } elseif {$side eq "north" && $x > [lindex [dict get $box param] 2]} {
      lappend misplaced "$name north of the macros"
    }
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met1 met2 met3 met4}} {
      lappend misplaced "$name on $layer"
    }
  }
  judge "pin sides" [expr {[llength $misplaced] == 0}] \
    "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, [dict get $counts south] south[expr {[llength $misplaced] ? "; wrong: [lrange $misplaced 0 9]" : ""}]"
}

# Routing layers and the supply grid
judge "signal layers" [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
  "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (met1 to met4)"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  judge "supply pins [$net getName]" [expr {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "met5"}] \
    "block pins on [lsort -unique $pin_layers]"
}
judge "supply straps" [expr {[dict exists $supply_layers met4] && [dict exists $supply_layers met5]}] \
  "strap layers [lsort [dict keys $supply_layers]]"

# Scan chains
set scan_cells {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    dict set scan_cells [$inst getName] $inst
  }
}
foreach port {core_rst_n reg_rst_n} {
  lassign [sinks [[$block findBTerm $port] getNet]] pins
  foreach pin $pins {
    set first [$pin getInst]
    dict set synchronizers [$first getName] 1
    lassign [sinks [[$first findITerm Q] getNet]] next_pins
    foreach next_pin $next_pins {
      if {[[$next_pin getMTerm] getName] eq "D"} {
        dict set synchronizers [[$next_pin getInst] getName] 1
      }
    }
  }
}
set scanned {}
foreach name [dict keys $synchronizers] {
  if {[dict exists $scan_cells $name]} {
    lappend scanned $name
  }
}
judge "synchronizers" [expr {[dict size $synchronizers] == 4 && [llength $scanned] == 0}] \
  "[dict size $synchronizers] synchronizer flip-flops, scan flip-flops among them: [expr {[llength $scanned] ? $scanned : {none}}]"
set unenabled 0
dict for {name inst} $scan_cells {
  if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    incr unenabled
  }
}
judge "scan enables" [expr {$unenabled == 0 && [dict size $scan_cells] > 0}] \
  "[dict size $scan_cells] scan flip-flops, $unenabled not on scan_en"
set lengths {}
set visited {}
for {set chain 0} {$chain < 6} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    judge "chain $chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set problem ""
  set last ""
  while {$problem eq ""} {
    lassign [sinks $net] pins ports
    if {[lsearch -exact $ports $scan_out] >= 0} {
      break
    }
    set next {}
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan_cells [[$iterm getInst] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs on net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      set problem "loop at [$inst getName]"
      break
    }
    dict set visited [$inst getName] $chain
    incr length
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    set clock [clock_port $clock_pin]
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$inst getName] drives nothing"
    }
  }
  if {$problem eq "" && [dict exists $synchronizers $last]} {
    set problem "ends on the synchronizer $last"
  }
  judge "chain $chain" [expr {$problem eq "" && [llength $clocks] <= 2 && $length > 0}] \
    "$length flip-flops, clocks [join $clocks { then }][expr {$problem ne "" ? "; $problem" : ""}]"
  lappend lengths $length
}
set unchained [expr {[dict size $scan_cells] - [dict size $visited]}]
judge "scan coverage" [expr {$unchained == 0}] "$unchained scan flip-flops in no chain"
if {[llength $lengths] == 6 && [tcl::mathfunc::max {*}$lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {($longest - $shortest) / double($longest)}]
  judge "chain balance" [expr {$spread <= 0.05}] \
    [format "lengths %s, spread %.1f%% (5 at most)" $lengths [expr {100 * $spread}]]
}

# Write the report and the verdict
set failed [llength [lsearch -all -index 0 $results FAIL]]
set open [llength [lsearch -all -index 0 $results OPEN]]
if {$open} {
  puts "FLOORPLAN CHECK: $open misses are listed in signoff/pending"
}
set report [open $::env(VD_REPORT) w]
foreach result $results {
  puts $report [format "%-4s %-34s %s" {*}$result]
}
puts $report "FLOORPLAN CHECK [expr {$failed ? "FAIL ($failed)" : "PASS"}]"
close $report
puts "FLOORPLAN CHECK [expr {$failed ? "FAIL ($failed)" : "PASS"}], report in $::env(VD_REPORT)"
exit [expr {$failed ? 1 : 0}]
