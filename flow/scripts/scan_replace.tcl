# Scan replacement

set block [ord::get_db_block]

# Find the reset synchronizers
# Only their flip-flops take a reset or set pin from a net, because every other
# flip-flop resets synchronously. They stay plain flip-flops, out of the chains.
set synchronizers {}
foreach inst [$block getInsts] {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend synchronizers $inst
      break
    }
  }
}
puts "Reset synchronizer flip-flops kept out of scan: [llength $synchronizers]"
foreach inst $synchronizers {
  puts "  [$inst getName] [[$inst getMaster] getName]"
  $inst setDoNotTouch 1
}

# Replace the other flip-flops
scan_replace
foreach inst $synchronizers {
  $inst setDoNotTouch 0
}

# Connect every scan enable to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_cells 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  set enable [$inst findITerm SCE]
  if {$data eq "NULL" || $enable eq "NULL"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr scan_cells
}
set plain 0
foreach inst $synchronizers {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    incr plain
  }
}
puts "Scan flip-flops: $scan_cells, synchronizer flip-flops left plain: $plain of [llength $synchronizers]"
