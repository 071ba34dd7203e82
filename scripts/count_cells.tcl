# Count placed cells

read_db $::env(VD_ODB)
set counts [dict create logic 0 tap 0 fill 0 macro 0 sequential 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class eq "BLOCK"} {
    dict incr counts macro
  } elseif {$class eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {$class eq "CORE_SPACER" || [string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} {
    dict incr counts fill
  } else {
    dict incr counts logic
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isSequential]} {
      dict incr counts sequential
    }
  }
}
puts [format "cells %d sequential %d area_um2 %.0f taps %d fill %d macros %d" \
  [dict get $counts logic] [dict get $counts sequential] $area [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]

# Hold delay cells and cells of the clock families, by master
# Hold repair uses the dlygate and clkdlybuf cells; the clock families are clkbuf, clkinv, clkinvlp and the
# clock gates (dlclkp, sdlclkp), counted by master, so a data buffer mapped to a clkbuf counts too.
set families [dict create hold {0 0.0} clock {0 0.0}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind ""
  if {[regexp {__(dlygate|clkdlybuf)} $name]} {
    set kind hold
  } elseif {[regexp {__(clkbuf|clkinv|clkinvlp|dlclkp|sdlclkp)_} $name]} {
    set kind clock
  }
  if {$kind ne ""} {
    lassign [dict get $families $kind] count sum
    dict set families $kind [list [incr count] [expr {$sum + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
  }
}
foreach kind {hold clock} {
  lassign [dict get $families $kind] count sum
  puts [format "%s_cells %d %s_area_um2 %.0f" $kind $count $kind $sum]
}
