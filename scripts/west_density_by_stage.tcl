# West region density of each stage's database, split by cell kind
#
# The west region and its rule are those of scripts/check_floorplan.tcl: the core from its west
# edge to the parameter store's west edge, over its full height; fill and decap cells count as
# free, taps count as cells. The kinds are read from the cell names of the library:
# tap, diode, delay (dlygate, dlymetal), clock (clkbuf, clkinv, sdlclkp), buffer (buf, inv) and
# logic (every other cell). Reports only; it judges nothing.
#
# With VD_CORE=1 a second line gives the count and area of each kind over the whole core.
#
# One database a run; VD_HEADER=1 prints the column names first:
#   for odb in 3_place 4_cts 5_route; do VD_ODB=$odb.odb openroad -exit -no_init \
#     scripts/west_density_by_stage.tcl; done

if {![info exists ::env(VD_ODB)] || $::env(VD_ODB) eq ""} {
  error "west_density_by_stage: VD_ODB is not set"
}
set kinds {logic buffer clock delay diode tap}

# Return the area in um2 of a box's part left of x_max and inside the core's height
proc west_part {box lx ly wx uy} {
  lassign $box bx by bux buy
  set width [expr {min($bux, $wx) - max($bx, $lx)}]
  set height [expr {min($buy, $uy) - max($by, $ly)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Return the kind of a library cell
proc cell_kind {master_name} {
  foreach {pattern kind} {*tap* tap *diode* diode *dlygate* delay *dlymetal* delay
                          *clkbuf* clock *clkinv* clock *sdlclkp* clock *__buf_* buffer *__inv_* buffer} {
    if {[string match $pattern $master_name]} {
      return $kind
    }
  }
  return logic
}

if {[info exists ::env(VD_HEADER)] && $::env(VD_HEADER)} {
  puts [format "%-16s %9s %9s %7s  %s" database rows_um2 cells_um2 density \
    [join [lmap kind $kinds {format "%8s" $kind}] " "]]
}
foreach odb [list $::env(VD_ODB)] {
  if {![file exists $odb]} {
    error "west_density_by_stage: $odb does not exist"
  }
  read_db $odb
  set ::block [ord::get_db_block]
  set dbu [expr {double([$::block getDbUnitsPerMicron])}]
  set core [$::block getCoreArea]
  set param [$::block findInst u_regs/u_param_ram.u_sram]
  if {$param eq "NULL"} {
    error "west_density_by_stage: no parameter store in $odb"
  }
  set lx [expr {[$core xMin] / $dbu}]
  set ly [expr {[$core yMin] / $dbu}]
  set uy [expr {[$core yMax] / $dbu}]
  set wx [expr {[[$param getBBox] xMin] / $dbu}]
  set rows 0.0
  foreach row [$::block getRows] {
    set b [$row getBBox]
    set rows [expr {$rows + [west_part [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] \
      [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]] $lx $ly $wx $uy]}]
  }
  if {$rows <= 0.0} {
    error "west_density_by_stage: the west region of $odb holds no rows"
  }
  set area [dict create]
  foreach kind $kinds {
    dict set area $kind 0.0
  }
  set total 0.0
  set core_count [dict create]
  set core_area [dict create]
  foreach kind $kinds {
    dict set core_count $kind 0
    dict set core_area $kind 0.0
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match "*__fill_*" $name] || [string match "*__decap_*" $name]} {
      continue
    }
    set kind [cell_kind $name]
    dict incr core_count $kind
    dict set core_area $kind [expr {[dict get $core_area $kind] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set b [$inst getBBox]
    set part [west_part [list [expr {[$b xMin] / $dbu}] [expr {[$b yMin] / $dbu}] \
      [expr {[$b xMax] / $dbu}] [expr {[$b yMax] / $dbu}]] $lx $ly $wx $uy]
    if {$part > 0} {
      dict set area $kind [expr {[dict get $area $kind] + $part}]
      set total [expr {$total + $part}]
    }
  }
  puts [format "%-16s %9.0f %9.0f %6.2f%%  %s" [file rootname [file tail $odb]] $rows $total \
    [expr {100.0 * $total / $rows}] [join [lmap kind $kinds {format "%8.0f" [dict get $area $kind]}] " "]]
  if {[info exists ::env(VD_CORE)] && $::env(VD_CORE)} {
    puts [format "%-16s %s" "  whole core" [join [lmap kind $kinds {format "%s %d cells %.0f um2" $kind \
      [dict get $core_count $kind] [dict get $core_area $kind]}] ", "]]
  }
}
