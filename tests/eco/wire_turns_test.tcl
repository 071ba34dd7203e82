# Test of the ECO's re-encoding of wires that the detailed router misreads
# (flow/scripts/eco/wire_turns.tcl). It builds nets on the kit's technology alone and checks:
# a path that turns into an extended point is misread by the router's reading and re-encoded
# with the same segments; a straight run and a turn into a plain point are left alone; a
# re-encoding that loses a segment is caught and the net loses its wires instead.
# Prints "N passed, M failed" and exits non-zero on any failure.

source [file join [file dirname [info script]] .. .. flow scripts eco wire_turns.tcl]
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] top]
set met1 [$tech findLayer met1]
set via12 [$tech findVia M1M2_PR]
set passed 0
set failed 0
proc check {name ok} {
  if {$ok} {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name"
  }
}

# A net with one path of points {x y ext}, ext -1 for a plain point, and an optional via at
# the path's last point
proc make_net {name points {via ""}} {
  set net [odb::dbNet_create $::block $name]
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  $enc newPath $::met1 ROUTED
  foreach p $points {
    lassign $p x y ext
    if {$ext < 0} {
      $enc addPoint $x $y
    } else {
      $enc addPoint $x $y $ext
    }
  }
  if {$via ne ""} {
    $enc addTechVia $via
  }
  $enc end
  return $net
}
proc misread {net} {
  expr {[vd_read_wire [$net getWire] 0] ne [vd_read_wire [$net getWire] 1]}
}

set turn [make_net turn {{508990 218450 -1} {509910 218450 -1} {509910 218790 0}} $via12]
set plain [make_net plain {{100000 100000 -1} {101000 100000 -1} {101000 101000 -1}}]
set straight [make_net straight {{200000 100000 -1} {201000 100000 -1} {202000 100000 70}}]
set fixed_turn [vd_read_wire [$turn getWire] 1]
check "the router's reading misreads a turn into an extended point" [misread $turn]
check "the turn reads as two orthogonal segments and a via" \
  [expr {[lsearch -all -index 0 $fixed_turn seg] eq {0 1} && [lindex $fixed_turn 2 0] eq "via"}]
check "a turn into a plain point is read alike both ways" [expr {![misread $plain]}]
check "a straight run into an extended point is read alike both ways" [expr {![misread $straight]}]
set plain_before [vd_read_wire [$plain getWire] 1]
set count [vd_split_extended_turns]
check "one net re-encoded" [expr {$count == 1}]
check "the re-encoded turn is read alike both ways" [expr {![misread $turn]}]
check "the re-encoded turn keeps its segments and via" [expr {[vd_read_wire [$turn getWire] 1] eq $fixed_turn}]
check "the other nets are left alone" [expr {[vd_read_wire [$plain getWire] 1] eq $plain_before}]

# Bad input: a re-encoding that drops the last item must be caught
set bad [make_net bad {{300000 100000 -1} {301000 100000 -1} {301000 101000 0}}]
rename vd_write_wire vd_good_write_wire
proc vd_write_wire {net items type} {
  vd_good_write_wire $net [lrange $items 0 end-1] $type
}
set count [vd_split_extended_turns]
rename vd_write_wire {}
rename vd_good_write_wire vd_write_wire
check "a lossy re-encoding is caught: nothing counted as re-encoded" [expr {$count == 0}]
check "a lossy re-encoding is caught: the net loses its wires" [expr {[$bad getWire] eq "NULL"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
