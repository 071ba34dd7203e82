# Read-back of the timing views in OpenSTA

foreach name {VD_PART VD_CORNER VD_KIT VD_SDC VD_PORTS VD_SUPPLIES VD_TIMED} {
  if {![info exists ::env($name)]} {
    puts "CHECK setup FAIL $name is not set"
    exit 1
  }
}
set corner $::env(VD_CORNER)
set cell_lib [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set sram_lib [expr {$corner eq "ff_n40C_1v95" ? "fast" : "slow"}]
set allowed [expr {[info exists ::env(VD_UNANNOTATED)] ? $::env(VD_UNANNOTATED) : 0}]
set expected {}
foreach entry $::env(VD_PORTS) {
  lassign [split $entry :] name direction
  dict set expected $name $direction
}

# Say a verdict in the form the read-back parses
proc verdict {name passed text} {
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Run a step and turn an error into a failed verdict
proc attempt {name body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name 0 "error: [string map {\n " "} $message]"
    return 0
  }
  return 1
}

# List the ports that begin or end a constrained path
proc timed_ports {} {
  set timed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    }
    foreach path $paths {
      if {[string is double -strict [get_property $path slack]]} {
        lappend timed $name
        break
      }
    }
  }
  return [lsort -unique $timed]
}

# Compare two port lists
proc compare {expected found} {
  set missing [lmap name $expected { if {$name in $found} continue; set name }]
  set extra [lmap name $found { if {$name in $expected} continue; set name }]
  return [list $missing $extra]
}

read_liberty $::env(VD_KIT)/lib/$cell_lib
read_liberty $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_$sram_lib.lib

switch $::env(VD_PART) {
  design {
    # Netlist with the kit's cells
    if {![attempt netlist {
      read_verilog $::env(VD_NETLIST)
      link_design vd_slice
    }]} {
      exit 1
    }
    set ports [lmap port [get_ports *] { get_full_name $port }]
    lassign [compare [dict keys $expected] $ports] missing extra

    # Count the instances that link made black boxes of
    set known {}
    foreach lib_cell [get_lib_cells */*] {
      dict set known [get_name $lib_cell] 1
    }
    set boxes {}
    foreach inst [get_cells *] {
      if {![dict exists $known [get_property $inst ref_name]]} {
        lappend boxes [get_full_name $inst]
      }
    }
    set passed [expr {![llength $missing] && ![llength $extra] && ![llength $boxes]}]
    verdict netlist $passed \
      "linked, [llength [get_cells *]] instances, [llength $boxes] without a cell view [lrange $boxes 0 3], [llength $ports] ports, missing [llength $missing] [lrange $missing 0 5], extra [llength $extra] [lrange $extra 0 5]"

    # Parasitics, counting only the nets that drive a load
    if {[attempt spef { read_spef $::env(VD_SPEF) }]} {
      with_output_to_variable text { report_parasitic_annotation -report_unannotated }
      set loaded {}
      set unloaded 0
      foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[get_ports -quiet $name] ne ""} {
          set net [get_nets -quiet $name]
        } else {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        set loads 0
        if {$net ni {"" NULL}} {
          foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
              incr loads
            }
          }
        }
        if {$loads} {
          lappend loaded $name
        } else {
          incr unloaded
        }
      }
      verdict spef [expr {[llength $loaded] <= $allowed}] \
        "[llength $loaded] loaded drivers without parasitics (at most $allowed) [lrange $loaded 0 5], $unloaded drivers without a load left out"
    }

    # Constraints and the worst paths
    if {[attempt report_checks {
      set ::clock_tree_built 1
      read_sdc $::env(VD_SDC)
      set_propagated_clock [all_clocks]
      report_checks -path_delay max -group_path_count 1 -format end
      report_checks -path_delay min -group_path_count 1 -format end
    }]} {
      set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      verdict report_checks [expr {[string is double -strict $setup] && [string is double -strict $hold]}] \
        "worst setup slack $setup ns, worst hold slack $hold ns (judged by the sign-off, not here)"
      set timed [timed_ports]
      set handle [open $::env(VD_TIMED) w]
      puts $handle $timed
      close $handle
      puts "NOTE [llength $timed] of [llength $ports] ports begin or end a timed path in the flat netlist"
    }
  }

  powered {
    # Netlist with supply pins
    if {![attempt powered_netlist {
      read_verilog $::env(VD_POWERED)
      link_design vd_slice
    }]} {
      exit 1
    }
    set ports [lmap port [get_ports *] { get_full_name $port }]
    lassign [compare [concat [dict keys $expected] $::env(VD_SUPPLIES)] $ports] missing extra
    set instances [llength [get_cells *]]
    set passed [expr {![llength $missing] && ![llength $extra] && $instances eq $::env(VD_INSTANCES)}]
    verdict powered_netlist $passed \
      "$instances instances ($::env(VD_INSTANCES) in the netlist without supplies), missing [lrange $missing 0 5], extra [lrange $extra 0 5]"
  }

  slacks {
    # Link the netlist, in openroad through a database of the LEF views
    if {![attempt slacks {
      foreach lef $::env(VD_LEFS) {
        read_lef $lef
      }
      read_verilog $::env(VD_NETLIST)
      link_design vd_slice
      read_spef $::env(VD_SPEF)
    }]} {
      exit 1
    }

    # Read the constraints alone, and the mode file as the sign-off reads it
    # Anything printed between the two marks is a message about the constraints.
    puts "BEGIN constraints"
    if {![attempt slacks {
      if {$::env(VD_HELPER)} {
        set ::clock_tree_built 1
        read_sdc $::env(VD_SLACK_SDC)
        set_propagated_clock [all_clocks]
      } else {
        read_sdc $::env(VD_SLACK_SDC)
      }
    }]} {
      exit 1
    }
    puts "END constraints"

    # Give each port's worst setup and hold slack
    if {![attempt slacks {
      foreach port [get_ports *] {
        puts "SLACK [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
      }
    }]} {
      exit 1
    }
    puts "END ports"
  }

  liberty {
    # Timing model against the netlist's ports
    if {![attempt liberty { read_liberty $::env(VD_LIB) }]} {
      exit 1
    }
    set cell [get_lib_cells -quiet */vd_slice]
    if {[llength $cell] != 1} {
      verdict liberty 0 "no single cell vd_slice in $::env(VD_LIB)"
      exit 1
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[lsearch -glob [dict keys $expected] "$name\\\[*"] >= 0} continue
      dict set pins $name [get_property $pin direction]
    }
    lassign [compare [concat [dict keys $expected] $::env(VD_SUPPLIES)] [dict keys $pins]] missing extra
    set turned [lmap name [dict keys $pins] {
      if {![dict exists $expected $name] || [dict get $expected $name] eq [dict get $pins $name]} {
        continue
      }
      set name
    }]

    # Time the model in a wrapper, as the chip's timer would
    set timed {}
    set untimed {}
    if {[attempt liberty {
      read_verilog $::env(VD_WRAPPER)
      link_design vd_slice_wrapper
      read_sdc $::env(VD_SDC)
      set timed [timed_ports]
    }]} {
      set flat [read [open $::env(VD_TIMED)]]
      lassign [compare $flat $timed] untimed gained
      set passed [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $untimed]}]
      verdict liberty $passed \
        "[dict size $pins] pins, missing [lrange $missing 0 5], extra [lrange $extra 0 5], direction changed [lrange $turned 0 5], [llength $timed] ports timed through the model, [llength $untimed] timed only in the flat netlist [lrange $untimed 0 5]"
    }
  }
}
