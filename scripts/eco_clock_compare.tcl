# Compare the clock nets and clock-family cells of two databases, before and after the ECO
# A report, not a check. It lists the cells of the clock families (clkbuf, clkinv, clkinvlp,
# dlclkp, sdlclkp, clkdlybuf) that the second database adds, the cells resized into or within
# those families, each with the nets it drives and their signal type, and the clock nets (signal
# type CLOCK) whose pins differ. Repair maps data buffers to clkbuf cells too, and those drive
# SIGNAL nets.
# VD_BEFORE, VD_AFTER: the two databases.

set ::vd_script [file normalize [info script]]


proc vd_snapshot_of {path} {
  read_db $path
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set out {}
    if {[regexp {__(clkbuf|clkinv|clkinvlp|dlclkp|sdlclkp|clkdlybuf[a-z0-9]*)_} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend out "[[$iterm getNet] getName] ([[$iterm getNet] getSigType])"
        }
      }
    }
    dict set cells [$inst getName] [list $master $out]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  if {[dict size $nets] == 0} {
    error "eco_clock_compare: no clock net in $path"
  }
  return [list $cells $nets]
}

proc vd_snapshot {path} {
  set out [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_clock_compare_[pid]_[file rootname [file tail $path]].txt]
  exec env VD_SNAPSHOT_DB=$path VD_SNAPSHOT_OUT=$out openroad -exit -no_init -threads 1 $::vd_script >@ stdout 2>@ stderr
  set file [open $out]
  set snapshot [read $file]
  close $file
  file delete $out
  return $snapshot
}

# Each database is read in a session of its own (a second read_db in one session crashed), which
# writes its cells and clock nets to a file; this session compares the two files.
if {[info exists ::env(VD_SNAPSHOT_DB)]} {
  set snapshot [vd_snapshot_of $::env(VD_SNAPSHOT_DB)]
  set file [open $::env(VD_SNAPSHOT_OUT) w]
  puts $file $snapshot
  close $file
  exit
}

foreach name {VD_BEFORE VD_AFTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_clock_compare: $name is not set"
  }
}

lassign [vd_snapshot $::env(VD_BEFORE)] cells_before nets_before
lassign [vd_snapshot $::env(VD_AFTER)] cells_after nets_after
set added {}
set resized {}
dict for {name item} $cells_after {
  lassign $item master out
  if {$out eq ""} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master driving [join $out {, }]"
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    lappend resized "$name [lindex [dict get $cells_before $name] 0] to $master driving [join $out {, }]"
  }
}
set changed {}
dict for {name pins} $nets_before {
  if {![dict exists $nets_after $name]} {
    lappend changed "$name (gone)"
  } elseif {[dict get $nets_after $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name]} {
    lappend changed "$name (new)"
  }
}
puts "eco_clock_compare: [dict size $nets_before] clock nets before, [dict size $nets_after] after"
puts "eco_clock_compare: [llength $added] clock-family cells added"
foreach line $added {
  puts "  $line"
}
puts "eco_clock_compare: [llength $resized] cells resized into or within the clock families"
foreach line $resized {
  puts "  $line"
}
puts "eco_clock_compare: [llength $changed] clock nets with other pins"
foreach line $changed {
  puts "  $line"
}
