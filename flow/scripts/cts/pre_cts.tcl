# Settings ahead of the clock tree

source [file join [file dirname [info script]] .. route legalize.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

# Strengthen the clock gates
# An sdlclkp_2 drives its branch's root buffer with 0.26 ns of slew at ss_100C_1v60.
set stronger [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_2"} {
    $inst swapMaster $stronger
  }
}

# Split core_clk by region and name the nets that the tree builder builds
set clock_nets {}
foreach region [vd_split_clock_regions core_clk] {
  lappend clock_nets core_clk_$region
}
lappend clock_nets reg_clk
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
puts "pre_cts: tree builder arguments $::env(CTS_ARGS)"
