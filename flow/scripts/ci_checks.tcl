# Constraint and supply checks of the placed slice

foreach name {VD_PLACED VD_KIT VD_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ci_checks: $name is not set"
    exit 2
  }
}
set failures 0

# Load the placed design at both corners
define_corners slow fast
read_liberty -corner slow $::env(VD_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib
read_liberty -corner fast $::env(VD_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib
read_db $::env(VD_PLACED)

# Read the constraints and count the names that match nothing
utl::teeStringBegin
read_sdc $::env(VD_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $messages]
puts "Constraints $::env(VD_SDC): $unmatched warnings"
if {$unmatched} {
  incr failures
}

# Report unconstrained endpoints and other gaps in the constraints
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set gaps [regexp -all -line {^Warning: .*$} $messages]
puts "Constraint gaps: $gaps"
if {$gaps} {
  incr failures
}

# Check that every supply pin has a net and that each grid is joined up
# Cells are not yet in their rows, so the grid is checked without them.
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$loose < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr loose
    }
  }
}
puts "Supply pins without a net: $loose"
if {$loose} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "Supply grid $net: $message"
    incr failures
  } else {
    puts "Supply grid $net: connected"
  }
}

puts "CI CHECKS [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
