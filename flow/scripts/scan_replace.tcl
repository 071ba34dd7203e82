# Scan replacement

set block [ord::get_db_block]

# Return the data pins that a net reaches, through buffers
proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "*buf_*" [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[data_loads $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the reset synchronizers
# Each reset pin feeds the D input of a first stage, whose output feeds a second stage.
# Both stay plain flip-flops, out of the chains, so that no chain shifts through them.
set synchronizers {}
foreach port {core_rst_n reg_rst_n} {
  set first_stage [lmap iterm [data_loads [[$block findBTerm $port] getNet]] {$iterm getInst}]
  set second_stage {}
  foreach inst $first_stage {
    lappend second_stage {*}[lmap iterm [data_loads [[$inst findITerm Q] getNet]] {$iterm getInst}]
  }
  if {[llength $first_stage] != 1 || [llength $second_stage] != 1} {
    error "scan_replace: $port reaches [llength $first_stage] first and [llength $second_stage] second stages"
  }
  lappend synchronizers {*}$first_stage {*}$second_stage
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
