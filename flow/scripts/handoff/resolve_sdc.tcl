# Mode constraints resolved at one corner

# Read the final database at one corner
# Each corner is resolved in a session of its own: with several corners loaded, the latency
# of the reference register would mix the corners' arrivals.
foreach name {VD_FINAL VD_KIT VD_CORNER VD_SDC VD_SPEF VD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "resolve_sdc: $name is not set"
  }
}
set corner $::env(VD_CORNER)
set cell_lib [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set sram_lib [expr {$corner eq "ff_n40C_1v95" ? "fast" : "slow"}]
read_db $::env(VD_FINAL)
read_liberty $::env(VD_KIT)/lib/$cell_lib
read_liberty $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_$sram_lib.lib
read_spef $::env(VD_SPEF)
set ::clock_tree_built 1

namespace eval ::resolve {
  variable current -1
  variable delays {}
  variable answers {}
  variable helper_chunk -1
}

# Record each port delay under the command that set it
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::resolve::real_$command
  proc ::$command {args} [format {
    dict lappend ::resolve::delays $::resolve::current [list %1$s $args]
    uplevel 1 [list ::resolve::real_%1$s {*}$args]
  } $command]
}

# Record the helper's answers once its file is sourced
proc ::resolve::wrap_helper {} {
  variable helper_chunk
  variable current
  if {$helper_chunk >= 0 || [info commands ::at_mean_arrival] eq ""} {
    return
  }
  rename ::at_mean_arrival ::resolve::real_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::resolve::real_at_mean_arrival $clock]
    dict lappend ::resolve::answers $::resolve::current $words
    return $words
  }
  set helper_chunk $current
}

# Split the mode file into complete commands, comments and blank lines
proc ::resolve::chunks {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set found {}
  set text ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      set first $number
    }
    append text $line \n
    if {[string index $line end] ne "\\" && [info complete $text]} {
      lappend found [list $first [string trimright $text \n]]
      set text ""
    }
  }
  if {$text ne ""} {
    error "resolve_sdc: $path ends inside a command at line $first"
  }
  return $found
}

# Format a time in ns to a tenth of a picosecond
proc ::resolve::ns {value} {
  return [format %.4f $value]
}

# Find a clock's latency at a pin, from the clock's rising edge
proc ::resolve::latency {clock pin side} {
  set clocks [lmap object [get_property $pin clocks] { get_name $object }]
  if {$clocks ne [list $clock]} {
    error "resolve_sdc: [get_full_name $pin] is reached by clocks {$clocks}, not by $clock alone"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "resolve_sdc: [get_full_name $pin] has no $side arrival of $clock"
  }
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  return [expr {$arrival - $edge}]
}

# Split a recorded set_*_delay call into its options and its delay
proc ::resolve::parse_delay {command arguments} {
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock - -reference_pin {
        dict set options $word [lindex $arguments [incr index]]
      }
      -max - -min - -add_delay {
        dict set options $word 1
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "resolve_sdc: $command with $word is not resolved by this script"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    error "resolve_sdc: $command $arguments has no single delay and port list"
  }
  dict set options delay [lindex $positional 0]
  return $options
}

# Give the last word of a command when it is a bracketed command
proc ::resolve::last_bracket {text} {
  set text [string trimright $text]
  if {[string index $text end] ne "\]"} {
    return ""
  }
  set depth 0
  for {set index [expr {[string length $text] - 1}]} {$index >= 0} {incr index -1} {
    switch -- [string index $text $index] {
      "\]" { incr depth }
      "\[" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $index end]
        }
      }
    }
  }
  return ""
}

# Write the resolved commands of one set_*_delay with a reference pin
proc ::resolve::numeric_delay {text calls} {
  if {[llength $calls] != 1} {
    error "resolve_sdc: '$text' sets [llength $calls] port delays, and only a single set_*_delay command is resolved"
  }
  lassign [lindex $calls 0] command arguments
  if {![regexp "^$command\\s" $text]} {
    error "resolve_sdc: '$text' sets a port delay but is no $command command"
  }
  set ports [last_bracket $text]
  if {$ports eq ""} {
    error "resolve_sdc: '$text' does not end in a bracketed port list"
  }
  set options [parse_delay $command $arguments]
  if {![dict exists $options -clock]} {
    error "resolve_sdc: '$text' has a reference pin but no clock"
  }
  set clock [get_name [get_clocks [dict get $options -clock]]]
  set pin [dict get $options -reference_pin]
  set sides [lmap side {max min} { if {![dict exists $options -$side]} continue; set side }]
  if {![llength $sides]} {
    set sides {max min}
  }
  set add [expr {[dict exists $options -add_delay] ? " -add_delay" : ""}]
  set lines {}
  foreach side $sides {
    # Add the latency to an input's budget and subtract it from an output's, as the reference pin does
    set shift [latency $clock $pin $side]
    if {$command eq "set_output_delay"} {
      set shift [expr {-$shift}]
    }
    set value [ns [expr {[dict get $options delay] + $shift}]]
    lappend lines "$command -clock $clock -$side$add $value $ports"
  }
  return [join $lines \n]
}

# Describe the reference register that a helper call chose
proc ::resolve::reference_note {text answers} {
  if {![regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+[^\]]+\]$} $text -> name]} {
    error "resolve_sdc: '$text' calls at_mean_arrival outside a plain assignment"
  }
  if {[llength $answers] != 1 || [llength [lindex $answers 0]] != 4} {
    error "resolve_sdc: '$text' found no reference register; is the clock tree in the database?"
  }
  lassign [lindex $answers 0] - clock - pin
  set late [ns [latency $clock $pin max]]
  set early [ns [latency $clock $pin min]]
  set note "# Count the port delays on $clock from the clock's edge at its port. The register nearest\n"
  append note "# the mean arrival, [get_full_name $pin], sees that edge $late ns late and $early ns early\n"
  append note "# at this corner. Input delays add the late latency to the maximum budget and the early one\n"
  append note "# to the minimum, and output delays subtract them."
  return [list $name $note]
}

# Evaluate the mode file command by command, as read_sdc does
set mode_sdc $::env(VD_SDC)
set chunks [::resolve::chunks $mode_sdc]
for {set index 0} {$index < [llength $chunks]} {incr index} {
  set ::resolve::current $index
  set text [lindex $chunks $index 1]
  if {[string trim $text] eq "" || [string match "#*" [string trimleft $text]]} {
    continue
  }
  if {[catch {uplevel #0 $text} message]} {
    error "resolve_sdc: $mode_sdc line [lindex $chunks $index 0]: $message"
  }
  ::resolve::wrap_helper
}
set_propagated_clock [all_clocks]
puts "resolve_sdc: read $mode_sdc at $corner with $::env(VD_SPEF)"

# Resolve each command
set output {}
set helper_names {}
set budget_names {}
for {set index 0} {$index < [llength $chunks]} {incr index} {
  lassign [lindex $chunks $index] line text
  set where "$mode_sdc line $line"
  if {[dict exists $::resolve::answers $index]} {
    lassign [::resolve::reference_note $text [dict get $::resolve::answers $index]] name note
    lappend helper_names $name
    lappend output $note
  } elseif {[regexp {^source\s+(\S+)$} $text -> file]} {
    if {$index != $::resolve::helper_chunk} {
      error "resolve_sdc: $where sources $file, which the views do not carry"
    }
  } elseif {[dict exists $::resolve::delays $index]
            && [lsearch -glob [dict get $::resolve::delays $index] "*-reference_pin*"] >= 0} {
    lappend output [::resolve::numeric_delay $text [dict get $::resolve::delays $index]]
    foreach {- name} [regexp -all -inline {\$\{?(\w+)} $text] {
      lappend budget_names $name
    }
  } elseif {[string match *clock_tree_built* $text]} {
    if {![regexp {^if\s*\{[^\{\}]*clock_tree_built[^\{\}]*\}\s*\{\s*set_propagated_clock\s+\[all_clocks\]\s*\}$} $text]} {
      error "resolve_sdc: $where depends on ::clock_tree_built in a form this script does not resolve"
    }
  } else {
    lappend output $text
  }
}

# Drop the budgets that only the resolved delays used
set kept {}
foreach text $output {
  if {[regexp {^set\s+(\w+)\s} $text -> name] && $name in $budget_names} {
    set others [lsearch -all -inline -not -exact $output $text]
    if {![regexp [format {\$\{?%s\M} $name] [join $others \n]]} {
      continue
    }
  }
  lappend kept $text
}
set body [join $kept \n]
foreach name $helper_names {
  if {[regexp [format {\$\{?%s\M} $name] $body]} {
    error "resolve_sdc: \$$name is still used after the port delays were resolved"
  }
}
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
  if {[string first $word $body] >= 0} {
    error "resolve_sdc: the resolved constraints still mention $word"
  }
}

# Replace the title and propagate every clock at the end
# The resolved delays hold only with the clock tree's latency, so the clocks may not stay ideal.
set digest [lindex [exec sha256sum $::env(VD_FINAL)] 0]
set title "[file rootname [file tail $mode_sdc]] at $corner"
if {[string match "#*" [lindex $chunks 0 1]]} {
  set title "[string trimleft [lindex $chunks 0 1] {# }] at $corner"
  set kept [lrange $kept 1 end]
}
append title \n
append title "# Generated by [info script] from $::env(VD_FINAL)\n"
append title "# (sha256 $digest) with its parasitics at $corner."
set kept [linsert $kept 0 "# $title"]
lappend kept "" "# Propagate every clock, since the port delays count the clock tree's latency"
lappend kept "set_propagated_clock \[all_clocks\]"

# Write the file
file mkdir [file dirname $::env(VD_OUT)]
set handle [open $::env(VD_OUT) w]
puts $handle [join $kept \n]
close $handle
puts "resolve_sdc: wrote $::env(VD_OUT)"
