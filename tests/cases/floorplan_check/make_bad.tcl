# Floorplan-check test database with planted faults
read_db $::env(VD_PLACED)
set block [ord::get_db_block]

# Turn the parameter store to R0
foreach inst [$block getInsts] {
  if {[string match *u_param_ram* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    puts "planted: [$inst getName] turned to R0"
  }
}

# Move in_valid to the south edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $height}] [expr {[$die yMin] + $width}]
puts "planted: in_valid moved to the south edge"

# Cut one chain between two flip-flops
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set driver [[$data getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
    $data disconnect
    puts "planted: chain cut at [$inst getName]"
    break
  }
}

# Move the cells on one read pin of the sample delay and one port 0 pin of the parameter store
foreach {macro pin shift} {u_sample_delay/u_delay_ram.u_sram dout1[3] 300000 u_regs/u_param_ram.u_sram din0[5] -400000} {
  set net [[[$block findInst $macro] findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + $shift}]
    puts "planted: [$inst getName] on $pin moved by [expr {$shift / 1000}] um"
  }
}

# Widen the die by one site
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 460}] [$die yMax]
$block setDieArea $wider
puts "planted: die widened by 0.46 um"

write_db $::env(VD_BAD)
puts "wrote $::env(VD_BAD)"
