# Floorplan of the detector slice

# Snap a coordinate down or up to a grid
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

# Convert microns to database units
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Make a placement blockage, soft or partial
# A partial blockage caps the density of cells in its box, given in percent.
proc channel_blockage {name lx ly ux uy {max_density 0}} {
  if {$ux - $lx < 1.0 || $uy - $ly < 1.0} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [to_dbu $lx] [to_dbu $ly] [to_dbu $ux] [to_dbu $uy]]
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  } else {
    $blockage setSoft
  }
  puts [format "Blockage %-22s %8.2f %8.2f %8.2f %8.2f max density %s" $name $lx $ly $ux $uy \
    [expr {$max_density > 0 ? "$max_density%" : "soft"}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
puts [format "Core %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]

# Find the SRAMs by master and instance name
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set roles {
  param {*u_param_ram*}
  surv0 {*u_bank0*}
  surv1 {*u_bank1*}
  delay {*u_delay_ram*}
  surv2 {*u_bank2*}
  surv3 {*u_bank3*}
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 6} {
  error "floorplan: expected 6 instances of $sram_master, found [llength $srams]"
}
set macro {}
foreach {role pattern} $roles {
  set found {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern names [llength $found] SRAMs, not one"
  }
  dict set macro $role $found
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Channel widths
# The macros stand in a compact block flush with the east edge, so that the west region
# and the spine hold all the logic in one piece. Between the columns only the address,
# csb and web pins of port 0 and the tie-offs of port 1 need access, a dozen wires a row
# from the spine, so the gap is a 10 um routing channel whose rows the tap script
# removes. The parameter store's port 0 faces a north channel that holds the register
# port logic, and the sample delay's read word a south channel that holds the output
# registers. Each of the two must contain a VDD and a VSS met5 strap clear of the macro's
# halo, or its rows get no supply (run r08): 32 um puts the sample delay's bottom edge at
# 44.9 um, over the straps at 24.5 and 38.1 um.
set address_channel 10.0
set north_channel 28.0
set south_channel 32.0

# Align each SRAM's top edge to 0.8 um above a multiple of 6.9 um
set top_pitch 6.9
set top_offset 0.8

# Columns from the east edge, one address channel west of each
set column_ux(3) $core_ux
foreach column {3 2 1} {
  set column_lx($column) [snap_down [expr {$column_ux($column) - $sram_width}] $core_lx $site_width]
  set column_ux($column) [expr {$column_lx($column) + $sram_width}]
  if {$column > 1} {
    set column_ux([expr {$column - 1}]) [expr {$column_lx($column) - $address_channel}]
  }
}
set west_ux $column_lx(1)

# Place the macros
# The survivor banks use port 0 only, and it faces the spine: the north row's bottom edge and
# the south row's top edge. Port 0's address, csb0 and web0 pins lie on the macro's left edge
# unmirrored. The banks of the middle column are mirrored in x (bank 0 MY, bank 3 R180), so
# that those pins face the address channel east of them, beside bank 1's and the survivor's
# address logic in the east column, rather than the channel west of them. Unmirrored (R0 and
# MX as the plan first had them), their address and select nets crossed the spine between
# banks 3 and 0, which also carries the banks' data and the traffic to the east column; with
# the strip under the south banks closed to routing, the first global routing there left 180
# congested cells (286 nets crossing x = 1000 um), and mirrored it left none (155 nets), in
# the global routing trials of this change (runs/r59_south_strip_trials.rst). The parameter store is flipped, so that port 0 faces the
# north channel toward the register logic and its port 1 data face the spine and the
# tables. The sample delay stands at the east end, flipped, so that its write port faces
# the spine and its 18-bit read word runs through the south channel to the east end of
# the spine, where the output registers sit, without crossing the core. The spine beside
# the parameter store, which all traffic from the west region passes, keeps 78 um.
set placement {
  param 1 north MX $north_channel
  surv0 2 north MY 0.0
  surv1 3 north R0 0.0
  surv2 1 south MX 0.0
  surv3 2 south R180 0.0
  delay 3 south MX $south_channel
}
foreach {role column row orientation gap} [subst $placement] {
  set x $column_lx($column)
  if {$row eq "north"} {
    set top [snap_down [expr {$core_uy - $gap}] $top_offset $top_pitch]
  } else {
    set top [snap_up [expr {$core_ly + $gap + $sram_height}] $top_offset $top_pitch]
  }
  set y [expr {$top - $sram_height}]
  set inst [dict get $macro $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  dict set box $role [list $x $y [expr {$x + $sram_width}] $top]
  puts [format "Macro %-6s %-40s %-2s at (%.3f, %.3f), top edge %.3f" \
    $role [$inst getName] $orientation $x $y $top]
}

# Find the spine between the rows
set spine_ly 0.0
set spine_uy $core_uy
foreach role {delay surv2 surv3} {
  set spine_ly [expr {max($spine_ly, [lindex [dict get $box $role] 3])}]
}
foreach role {param surv0 surv1} {
  set spine_uy [expr {min($spine_uy, [lindex [dict get $box $role] 1])}]
}
set mouth_ly [lindex [dict get $box surv2] 3]
set mouth_uy [lindex [dict get $box param] 1]
puts [format "West region x %.2f to %.2f, spine y %.2f to %.2f, mouth y %.2f to %.2f" \
  $core_lx $west_ux $spine_ly $spine_uy $mouth_ly $mouth_uy]
if {$west_ux - $core_lx < 100.0 || $spine_uy - $spine_ly < 40.0} {
  error "floorplan: the core is too small for the macro rows"
}

# Hold the BMU and the ACS west of the parameter store
# Every branch metric (288 bits) runs from the BMU to the add-compare-select array, and
# the eight states read each other's metrics every cycle, while only the 16 decision bits
# travel east. Left free, the placer spread the ACS along the whole spine and then the
# BMU, which does not fit west of the macros at the placer's usual density, and either
# way the spine beside the parameter store could not carry what crossed it (runs r05 and
# r06). The spine therefore takes cells only up to a capped density, which leaves room
# for the survivor, sample delay and output logic and holds the BMU and the ACS in the
# west region. The spine beside the parameter store takes least, from the west region's
# edge on, since everything placed there adds to what crosses the 78 um mouth. With its
# first 150 um uncapped, the ACS and table cells placed there brought 413 nets across the
# mouth, against about 250 horizontal tracks, and global routing spilled over the
# parameter store and the survivor bank below it (run r10). Placement regions for the ACS
# and the BMU made the placer diverge or refuse the capped spine (GPL-0301), so none is
# used.
# The spare clusters add about 920 um2 to the west region, whose bound of 76% left about
# 650 um2 in release 1.2 (75.8%). A cap of 8% in place of 5% lets about 1,100 um2 more
# of the logic at the mouth stand in the spine beside the parameter store, which held
# 13.3% at the end of run r50, so that the west region keeps its bound with the spares.
set narrow_density 8
set spine_density 30
channel_blockage "spine west" $west_ux $mouth_ly [lindex [dict get $box param] 2] $mouth_uy $narrow_density
# The spine narrows by 27.6 um where the sample delay, taller than the survivor bank beside
# it, begins, and every survivor address and reversal net to the east column crosses there.
# With the spare clusters that step overflowed global routing by 78 tracks (run r51), with
# 6,170 um2 of cells within 100 um of it. The 100 um on each side take cells only up to 20%.
set step_density 20
set step_half 50.0
set step_lx [expr {[lindex [dict get $box surv3] 2] - $step_half}]
set step_ux [expr {[lindex [dict get $box delay] 0] + $step_half}]
channel_blockage "spine middle" [lindex [dict get $box surv3] 0] [lindex [dict get $box surv3] 3] \
  $step_lx [lindex [dict get $box surv0] 1] $spine_density
channel_blockage "spine step" $step_lx [lindex [dict get $box surv3] 3] \
  $step_ux [lindex [dict get $box surv0] 1] $step_density
channel_blockage "spine east" $step_ux [lindex [dict get $box delay] 3] \
  $core_ux [lindex [dict get $box surv1] 1] $spine_density

# Cap the channels toward the edges to the size of their units
# The register port logic fills the north channel at the parameter store's port 0, and
# the output registers the south channel at the sample delay's read word. Capped at half
# their area, the channels also took table logic and the reversal buffer, so that 76 nets
# crossed the macros between the channels and the spine, and global routing overflowed
# over the parameter store and the sample delay (run r16). Each cap now leaves room for
# its own unit (5,126 um2 of register port cells in 13,655 um2, 1,308 um2 of output
# registers in 16,588 um2) and little else. Exclusive regions would be the direct means,
# but the global placer counts every partial blockage of the core as fixed area inside
# each region and diverges (GPL-0305 in run r17).
lassign [dict get $box param] lx ly ux uy
channel_blockage "param north" $lx $uy $ux $core_uy 40
lassign [dict get $box delay] lx ly ux uy
channel_blockage "delay south" [snap_up [expr {[lindex [dict get $box surv3] 2] + 2.0}] $core_lx $site_width] \
  $core_ly $core_ux $ly 10

# Trim the rows under the flipped survivor banks
# The banks stand 6.4 um above the core edge by the alignment, and no met5 strap runs
# below them, so rows there would have no supply. No pin of theirs needs logic there,
# since port 1 is tied off. Below the sample delay's bottom edge the rows therefore keep
# their parts west of the macros and under the sample delay, where the south channel's
# straps feed them.
set cut_lx [snap_down [expr {[lindex [dict get $box surv2] 0] - 2.0}] $core_lx $site_width]
set south_lx [snap_up [expr {[lindex [dict get $box surv3] 2] + 2.0}] $core_lx $site_width]
set rows_uy [lindex [dict get $box delay] 1]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_lx [expr {[$row_box xMin] / double($dbu)}]
  set row_ux [expr {[$row_box xMax] / double($dbu)}]
  if {[$row_box yMax] > [to_dbu $rows_uy] || $row_ux <= $cut_lx} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set sites [expr {int(round(($cut_lx - $row_lx) / $site_width))}]
  if {$row_lx < $cut_lx && $sites * $site_width >= 14.0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites \
      [to_dbu $site_width]
    puts [format "Row %s ends at %.2f um" $name $cut_lx]
  }
  set south_sites [expr {int(round(($row_ux - $south_lx) / $site_width))}]
  if {$south_sites * $site_width >= 14.0} {
    odb::dbRow_create $block "${name}_south" $site [to_dbu $south_lx] $origin_y $orientation \
      HORIZONTAL $south_sites [to_dbu $site_width]
    puts [format "Row %s_south runs from %.2f um" $name $south_lx]
  }
}

# Close the strip under the south survivor banks to signal routing
# The strip between the core's south edge and the banks has no rows and no straps, so no
# repeater can stand beside a wire there. In run r58 the global router used it as a bypass of
# the spine: nets from the west region ran about 1,000 um along it on met1 and up the address
# channels, and 14 of their pins missed the 0.5 ns slew limit at ss_100C_1v60 after the
# timing ECO. Every routing layer (met1 to met4) is therefore blocked from the die's edge to
# the banks' bottom edges, at global and detailed routing alike, but for one window under
# each bank: from its address channel on the east west to 3 um past the bank's tied clk1 and
# addr1[0] pins of port 1 (met4, on the bank's bottom edge), whose tie nets are then the only
# nets with wire in the strip. Each window is a dead end, since the strip west of it is
# closed, so no other net can pass through it. strip_ties.tcl places the four tie cells at
# the address channels after global placement.
set ::vd_strip_uy [lindex [dict get $box surv2] 1]
set strip_layers {met1 met2 met3 met4}
set tech [[ord::get_db] getTech]
set die_ly [expr {[[$block getDieArea] yMin] / double($dbu)}]
foreach role {surv2 surv3} {
  lassign [dict get $box $role] lx ly ux uy
  if {abs($ly - $::vd_strip_uy) > 1e-6} {
    error "floorplan: the south survivor banks' bottom edges differ"
  }
  set inst [dict get $macro $role]
  set pins_lx $ux
  set pins_ux $lx
  foreach pin {clk1 addr1[0]} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "floorplan: [$inst getName] has no pin $pin"
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] > [to_dbu [expr {$ly + 1.0}]]} {
      error "floorplan: pin $pin of [$inst getName] does not lie on its bottom edge"
    }
    set pins_lx [expr {min($pins_lx, [$pin_box xMin] / double($dbu) - 3.0)}]
    set pins_ux [expr {max($pins_ux, [$pin_box xMax] / double($dbu) + 3.0)}]
  }
  # The window runs from the pins to the address channel at the bank's nearer end
  if {$pins_lx - $lx > $ux - $pins_ux} {
    set closed [list $lx $pins_lx]
    set window [list $pins_lx $ux]
  } else {
    set closed [list $pins_ux $ux]
    set window [list $lx $pins_ux]
  }
  foreach name $strip_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [to_dbu [lindex $closed 0]] [to_dbu $die_ly] [to_dbu [lindex $closed 1]] [to_dbu $ly]
  }
  puts [format "Strip under %-5s closed on %s from %.2f to %.2f um, y %.2f to %.2f; window %.2f to %.2f" \
    $role [join $strip_layers ,] {*}$closed $die_ly $ly {*}$window]
}

# Constrain the pins to their edges
# West inputs sit around the spine's height, and east outputs beside the south channel,
# where the output registers capture the sample delay's read word at its pins. The
# register port, clocks, resets and scan stand over the west region and the north
# channel, so that the register port logic can sit at the parameter store's port 0. The
# database keeps these constraints, and the pin placer honours them after the first
# global placement.
set spine_middle [expr {($spine_ly + $spine_uy) / 2.0}]
set west_ports [get_ports {in_sample0* in_sample1* in_valid in_gate in_set*}]
set east_ports [get_ports {out_decision* out_sample0* out_sample1* out_valid out_gate}]
set north_ports [get_ports {s_axi_* core_clk reg_clk core_rst_n reg_rst_n scan_en scan_in* scan_out*}]
set placed_ports [concat $west_ports $east_ports $north_ports]
if {[llength $placed_ports] != [llength [get_ports *]]} {
  error "floorplan: [expr {[llength [get_ports *]] - [llength $placed_ports]}] ports have no edge"
}
set west_span [expr {min(300.0, $core_uy - $core_ly - 40.0)}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" \
  [expr {$spine_middle - $west_span / 2}] [expr {$spine_middle + $west_span / 2}]] -pin_names $west_ports
set_io_pin_constraint -region [format "right:%.2f-%.2f" \
  [expr {$core_ly + 3.0}] [expr {[lindex [dict get $box delay] 1] - 3.0}]] \
  -pin_names $east_ports
set_io_pin_constraint -region [format "top:%.2f-%.2f" \
  [expr {$core_lx + 5.0}] [expr {[lindex [dict get $box param] 2] - 5.0}]] -pin_names $north_ports
# Keep the sample buses in bit order. The pin placer can't fit the 32-bit register
# buses as groups (PPL-0086), so the north pins follow their cells instead.
foreach bus {in_sample0 in_sample1 in_set out_sample0 out_sample1 out_decision} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus*]
}

# Replace flip-flops with scan flip-flops
source [file join [file dirname [info script]] scan_replace.tcl]
