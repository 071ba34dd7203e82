# Clock skew between the two trees and at the port registers

foreach name {VD_FINAL VD_SDC VD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_skew: $name is not set"
  }
}
set kit [expr {[info exists ::env(VD_KIT)] ? $::env(VD_KIT) : "build/kit"}]
set limit_ps [expr {[info exists ::env(VD_SKEW_LIMIT_PS)] ? $::env(VD_SKEW_LIMIT_PS) : 150.0}]
set spread_limit_ps [expr {[info exists ::env(VD_SPREAD_LIMIT_PS)] ? $::env(VD_SPREAD_LIMIT_PS) : 500.0}]

# Load the layout at the slow corner
read_db $::env(VD_FINAL)
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib
# Load the parasitics ahead of the constraints
# The constraints time the design as they are read, to find the mean clock arrival, and
# parasitics loaded after that were not seen by the arrivals read here.
if {[info exists ::env(VD_SPEF)] && $::env(VD_SPEF) ne ""} {
  read_spef $::env(VD_SPEF)
  set parasitics "extracted ($::env(VD_SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $::env(VD_SDC)
set_propagated_clock [all_clocks]

set lines {}
set failed 0

# Record a line of the report
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

# Return the rising arrival in ps of the clock at a pin
proc arrival_ps {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    error "clock_skew: no clock arrival at [get_full_name $pin]"
  }
  return [expr {1000.0 * $value}]
}

# Summarize the arrivals of a group of clock pins
proc group_line {name pins} {
  if {[llength $pins] == 0} {
    error "clock_skew: the group $name has no pins"
  }
  set values [lmap pin $pins {arrival_ps $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  say [format "%-34s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
    $name [llength $pins] $low $mean $high [expr {$high - $low}]]
  return [list $low $mean $high]
}

say "Clock arrivals at ss_100C_1v60, mode func, parasitics $parasitics"

# Sinks of each tree
# Registers, the clock gates and the SRAM clock pins are sinks of the tree that reaches them.
set sram_pins [get_pins -hierarchical {*u_sram/clk0 *u_sram/clk1}]
set gate_pins [get_pins -hierarchical {*u_gate/CLK}]
set figures {}
foreach clock {core_clk reg_clk} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0
        && [lsearch -exact $sram_pins $pin] < 0} {
      lappend registers $pin
    }
  }
  set tree_srams {}
  foreach pin $sram_pins {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      lappend tree_srams $pin
    }
  }
  dict set figures $clock registers [group_line "$clock registers" $registers]
  if {[llength $tree_srams]} {
    dict set figures $clock srams [group_line "$clock SRAM clock pins" $tree_srams]
  }
  if {$clock eq "core_clk"} {
    dict set figures $clock gates [group_line "$clock clock gates" $gate_pins]
  }
}

# Port registers
# These capture an input port or drive an output port directly, so their arrival is what
# the port budgets see. They are found from the timing paths of the ports.
proc port_registers {ports direction} {
  set pins {}
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach path $paths {
    set end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
    set inst [get_cells -of_objects [get_property $path $end]]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"]
    foreach pin $clock_pin {
      lappend pins [get_full_name $pin]
    }
  }
  return [get_pins [lsort -unique $pins]]
}
set port_groups {
  "west input registers" {in_*} in core_clk
  "east output registers" {out_*} out core_clk
  "register port input registers" {s_axi_*} in reg_clk
  "register port output registers" {s_axi_*} out reg_clk
}
foreach {name pattern direction clock} $port_groups {
  set ports [get_ports $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  set pins [port_registers $ports $direction]
  lassign [group_line $name $pins] low mean high
  set tree_mean [lindex [dict get $figures $clock registers] 1]
  set offset [expr {$mean - $tree_mean}]
  set within [expr {abs($offset) <= $limit_ps}]
  if {!$within} {
    incr failed
  }
  say [format "%-4s %-30s mean %+7.1f ps from the %s registers (%.0f at most), spread %6.1f ps" \
    [expr {$within ? "PASS" : "FAIL"}] $name $offset $clock $limit_ps [expr {$high - $low}]]
}

# Skew between the trees
set core_mean [lindex [dict get $figures core_clk registers] 1]
set reg_mean [lindex [dict get $figures reg_clk registers] 1]
set between [expr {$core_mean - $reg_mean}]
set within [expr {abs($between) <= $limit_ps}]
if {!$within} {
  incr failed
}
say [format "%-4s %-30s core_clk mean minus reg_clk mean %+7.1f ps (%.0f at most)" \
  [expr {$within ? "PASS" : "FAIL"}] "skew between the trees" $between $limit_ps]

# Spread within each tree
foreach clock {core_clk reg_clk} {
  lassign [dict get $figures $clock registers] low mean high
  set spread [expr {$high - $low}]
  set within [expr {$spread <= $spread_limit_ps}]
  if {!$within} {
    incr failed
  }
  say [format "%-4s %-30s spread %6.1f ps over its registers (%.0f at most)" \
    [expr {$within ? "PASS" : "FAIL"}] "skew within $clock" $spread $spread_limit_ps]
}

set file [open $::env(VD_REPORT) w]
puts $file [join $lines "\n"]
close $file
if {$failed} {
  puts "CLOCK SKEW FAIL ($failed)"
  exit 1
}
puts "CLOCK SKEW PASS"
