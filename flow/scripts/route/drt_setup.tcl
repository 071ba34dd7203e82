# Detailed routing set-up (the flow's PRE_DETAIL_ROUTE_TCL hook, also sourced by the ECO)

# Legalise at the wider limit when the antenna repair's own legalisation gives up
# After detailed routing the stage repairs antennas with diodes, and the repair legalises
# them at the stock displacement limit of 100 rows. Run r38 stopped there on one diode
# (DPL-0036 on ANTENNA_1303). The diodes are in the design by then, so only the
# legalisation is run again, at the limit that legalize.tcl sets, and the stage's routing
# that follows the repair connects them.
source [file join [file dirname [info script]] legalize.tcl]
if {[info commands ::vd_stock_repair_antennas] eq ""} {
  rename ::repair_antennas ::vd_stock_repair_antennas
  proc ::repair_antennas {args} {
    utl::teeStringBegin
    set failed [catch {::vd_stock_repair_antennas {*}$args} result]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }
    if {![string match "*DPL-0036*" $result]} {
      error $result
    }
    foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $output] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        set pin ""
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            set pin [[$iterm getNet] getName]
          }
        }
        puts "drt_setup: $name of net $pin not legalised, at [$inst getLocation] in database units"
      }
    }
    puts "drt_setup: repair_antennas stopped on DPL-0036, legalising at the wider limit"
    detailed_placement
    check_placement
    return 1
  }
}
