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
# An address channel stands on the west side of each macro, where port 0's address,
# csb0 and web0 pins lie. A channel to a core edge is 30 um where a port's data run
# there and 20 um elsewhere. The 46% outline leaves only 113 um between the rows, so the
# data channels are held to the 30 um that their 69 wires need on met1 and met3. A gap
# under 14 um would leave rows without taps, so such a macro goes flush with the edge.
set address_channel 60.0
set data_channel 30.0
set edge_channel 20.0
set tap_reach 14.0

# Align each SRAM's top edge to 0.8 um above a multiple of 6.9 um
set top_pitch 6.9
set top_offset 0.8

# Columns from the east edge, one address channel west of each
set column_ux(3) [expr {$core_ux - $edge_channel}]
foreach column {3 2 1} {
  set column_lx($column) [snap_down [expr {$column_ux($column) - $sram_width}] $core_lx $site_width]
  set column_ux($column) [expr {$column_lx($column) + $sram_width}]
  if {$column > 1} {
    set column_ux([expr {$column - 1}]) [expr {$column_lx($column) - $address_channel}]
  }
}
set west_ux [expr {$column_lx(1) - $address_channel}]

# Place the macros
# The north row keeps port 0's data on its bottom edge, facing the spine. The south row
# and the parameter store are flipped: the store's port 0 then faces the north channel
# toward the register logic and its port 1 data face the spine, and the sample delay's
# read data face the south channel.
set placement {
  param 1 north MX $data_channel
  surv0 2 north R0 20.0
  surv1 3 north R0 20.0
  delay 1 south MX $data_channel
  surv2 2 south MX 20.0
  surv3 3 south MX 20.0
}
foreach {role column row orientation gap} [subst $placement] {
  set x $column_lx($column)
  if {$row eq "north"} {
    set top [snap_down [expr {$core_uy - $gap}] $top_offset $top_pitch]
    if {$core_uy - $top < $tap_reach} {
      set top $core_uy
    }
  } else {
    set top [snap_up [expr {$core_ly + $gap + $sram_height}] $top_offset $top_pitch]
    if {$top - $sram_height - $core_ly < $tap_reach} {
      set top [expr {$core_ly + $sram_height}]
    }
  }
  if {$core_ux - ($x + $sram_width) < $tap_reach} {
    set x [expr {$core_ux - $sram_width}]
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
puts [format "West region x %.2f to %.2f, spine y %.2f to %.2f" $core_lx $west_ux $spine_ly $spine_uy]
if {$west_ux - $core_lx < 100.0 || $spine_uy - $spine_ly < 40.0} {
  error "floorplan: the core is too small for the macro rows"
}

# Keep logic out of the channels between macros and toward the edges
# At 46% the free area outside the channels can't hold the logic, so the address
# channels take cells up to a capped density, and only the edge strips that a port's data
# face stay clear. The survivor banks' edge strips face unused port 1 pins only.
set channel_density [expr {[info exists ::env(VD_CHANNEL_DENSITY)] ? $::env(VD_CHANNEL_DENSITY) : 0}]
foreach {left right} {param surv0 surv0 surv1 delay surv2 surv2 surv3} {
  lassign [dict get $box $left] left_lx left_ly left_ux left_uy
  lassign [dict get $box $right] right_lx right_ly right_ux right_uy
  channel_blockage "$left-$right" $left_ux [expr {max($left_ly, $right_ly)}] \
    $right_lx [expr {min($left_uy, $right_uy)}] $channel_density
}
lassign [dict get $box param] lx ly ux uy
channel_blockage "param north" $lx $uy $ux $core_uy
lassign [dict get $box delay] lx ly ux uy
channel_blockage "delay south" $lx $core_ly $ux $ly

# Constrain the pins to their edges
# West inputs sit around the spine's height, east outputs at the spine's mouth, and the
# register port, clocks, resets and scan over the west region and its address channel. The database keeps these
# constraints, and the pin placer honours them after the first global placement.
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
  [expr {[lindex [dict get $box surv3] 3] + 5.0}] [expr {[lindex [dict get $box surv1] 1] - 5.0}]] \
  -pin_names $east_ports
set_io_pin_constraint -region [format "top:%.2f-%.2f" \
  [expr {$core_lx + 5.0}] [expr {[lindex [dict get $box param] 0] - 5.0}]] -pin_names $north_ports
# Keep the sample buses in bit order. The pin placer can't fit the 32-bit register
# buses as groups (PPL-0086), so the north pins follow their cells instead.
foreach bus {in_sample0 in_sample1 in_set out_sample0 out_sample1 out_decision} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus*]
}

# Replace flip-flops with scan flip-flops
source [file join [file dirname [info script]] scan_replace.tcl]
