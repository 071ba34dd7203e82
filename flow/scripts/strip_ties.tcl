# Tie cells of the south survivor banks' port 1, at their address channels
#
# The strip under survivor banks 2 and 3 is closed to routing but for a window from each
# bank's address channel to its tied clk1 and addr1[0] pins (floorplan.tcl). The global
# placer puts a tie cell wherever its pin pulls it, and in run r58 the legaliser moved the
# tie of bank 2's addr1[0] into the west region at x 350 um, from where its net ran east
# along the strip. Each of the four tie cells is therefore moved, after global placement,
# to the nearest rows at its bank's address channel: below it, where the south channel's
# rows reach it (bank 3), else above the bank at the channel's mouth into the spine (bank 2).
# Detailed placement then legalises them there.

proc vd_row_at {block x y} {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$x >= [$row_box xMin] && $x < [$row_box xMax] && $y >= [$row_box yMin] && $y < [$row_box yMax]} {
      return 1
    }
  }
  return 0
}

proc vd_place_strip_ties {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach name {u_survivor/u_bank2.u_sram u_survivor/u_bank3.u_sram} {
    set bank [$block findInst $name]
    if {$bank eq "NULL"} {
      error "strip_ties: no instance $name"
    }
    set bank_box [$bank getBBox]
    # The address channel at the bank's end nearer its tied pins
    set pins_x 0
    foreach pin {clk1 addr1[0]} {
      set pin_box [[$bank findITerm $pin] getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 4}]
    }
    set west [expr {$pins_x - [$bank_box xMin] < [$bank_box xMax] - $pins_x}]
    set edge [expr {$west ? [$bank_box xMin] : [$bank_box xMax]}]
    set side [expr {$west ? -1 : 1}]
    set below_x [expr {$edge + $side * round(5.0 * $dbu)}]
    set below_y [expr {[$core yMin] + round(0.5 * $dbu)}]
    if {[vd_row_at $block $below_x $below_y]} {
      set x $below_x
      set y $below_y
    } else {
      # The lowest row above the bank, past its halo
      set x [expr {$edge - $side * round(5.0 * $dbu)}]
      set y ""
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$bank_box yMax] && $x >= [$row_box xMin] && $x < [$row_box xMax]
            && ($y eq "" || [$row_box yMin] < $y)} {
          set y [$row_box yMin]
        }
      }
      if {$y eq "" || $y - [$bank_box yMax] > round(20.0 * $dbu)} {
        error "strip_ties: no row beside either end of the address channel east of $name"
      }
      set y [expr {$y + round(0.5 * $dbu)}]
    }
    foreach pin {clk1 addr1[0]} {
      set net [[$bank findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "strip_ties: $name/$pin is not connected"
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        error "strip_ties: $name/$pin is not driven by one tie cell"
      }
      set tie [lindex $drivers 0]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      puts [format "strip_ties: %s of %s/%s at (%.2f, %.2f)" [$tie getName] $name $pin \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr moved
    }
  }
  return $moved
}
vd_place_strip_ties
