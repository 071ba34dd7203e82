# Detailed routing set-up (the flow's PRE_DETAIL_ROUTE_TCL hook, also sourced by the ECO)

source [file join [file dirname [info script]] legalize.tcl]

# Protect from the driver's side the gates that the antenna repair cannot reach
# After detailed routing the stage repairs antennas with diodes, which the repair puts beside
# the gate and legalises at the stock limit of 100 rows. A gate at a macro pin with no row
# within that reach cannot get one: in run r38 the repair put a diode at (1312.66, 942.88) um,
# outside the die, for net31, the tie-off of survivor bank 0's idle port at the bank's top edge,
# whose tie cell stands below the bank, and stopped (DPL-0036). The stop leaves the whole
# round's diodes without routes, and the next round stops on the same net (run r40).
# So on DPL-0036 the round's diodes are taken out again, and each net whose diode could not be
# legalised gets one diode of the repair's cell beside its driver, where rows are, which
# protects the gate as well once the net's layers connect them. The stage's detailed routing
# then routes the new diodes, and its next round repairs the other nets as usual, or adds one
# more diode beside the driver. What is left after the stage's rounds shows in its antenna
# report and at sign-off.
set ::vd_antenna_diode sky130_fd_sc_hd__diode_2
set ::vd_driver_diodes 0

proc vd_diode_insts {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::vd_antenna_diode} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Put one diode beside the driver of a net and connect it
proc vd_diode_at_driver {net} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    puts "drt_setup: net [$net getName] has no driver, no diode added"
    return 0
  }
  set master [[ord::get_db] findMaster $::vd_antenna_diode]
  set name "ANTENNA_vd_driver_[incr ::vd_driver_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  lassign [$driver getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach iterm [$diode getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      $iterm connect $net
    }
  }
  # The net is routed again in full, to its new pin
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return 1
}

if {[info commands ::vd_stock_repair_antennas] eq ""} {
  rename ::repair_antennas ::vd_stock_repair_antennas
  proc ::repair_antennas {args} {
    set block [ord::get_db_block]
    set before [vd_diode_insts]
    utl::teeStringBegin
    set failed [catch {::vd_stock_repair_antennas {*}$args} result]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }
    if {![string match "*DPL-0036*" $result]} {
      error $result
    }
    # Nets of the diodes that were not legalised
    set nets [dict create]
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $output] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
          puts "drt_setup: $name of net [$net getName] not legalised, at [$inst getLocation] in database units"
        }
      }
    }
    # Take the round's diodes out again
    set new [dict create]
    foreach name [vd_diode_insts] {
      dict set new $name 1
    }
    foreach name $before {
      dict unset new $name
    }
    foreach name [dict keys $new] {
      odb::dbInst_destroy [$block findInst $name]
    }
    puts "drt_setup: repair_antennas stopped on DPL-0036, its [dict size $new] diodes taken out"
    if {[dict size $nets] == 0} {
      error $result
    }
    # One diode beside each such net's driver, routed by the stage's next detailed routing
    global_route -start_incremental
    set added 0
    dict for {name net} $nets {
      incr added [vd_diode_at_driver $net]
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    puts "drt_setup: $added diodes put beside drivers, the other antennas are left to the next round"
    return $added
  }
}
