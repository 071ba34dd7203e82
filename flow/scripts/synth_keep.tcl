# Units kept as modules
# Each unit keeps its module, so that its cells carry the unit's instance name into the
# floorplan, which places the units by that name. Every unit's outputs are registered,
# so little optimization is lost at the boundaries.
foreach unit $::env(VD_KEEP_UNITS) {
  set modules {}
  foreach pattern [list $unit "${unit}\$*"] {
    foreach line [split [tee -q -s result.string select -list-mod $pattern] "\n"] {
      if {[string trim $line] ne "" && ![string match "Warning*" $line]} {
        lappend modules [string trim $line]
        setattr -mod -set keep_hierarchy 1 $pattern
      }
    }
  }
  if {$modules eq ""} {
    error "synth_keep: no module of unit $unit"
  }
  puts "Keeping unit $unit as [join [lsort -unique $modules] {, }]"
}
