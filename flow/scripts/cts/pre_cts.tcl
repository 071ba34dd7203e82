# Settings ahead of the clock tree

source [file join [file dirname [info script]] .. route legalize.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

# Estimate clock wires as they route
# The platform estimates clock wires as met3 (set_wire_rc -clock -layer met3), but the router
# puts clock wires on every signal layer: in run r42 the 533 clock nets held 20.1 mm of met1,
# 22.2 mm of met2, 20.3 mm of met3 and 11.6 mm of met4, and met1 and met2 have 5.7 times
# met3's resistance. The tree was built and judged on wires three times faster than it got: the
# spine's root net read 0.42 ns at ss_100C_1v60 on estimates and 1.10 ns at sign-off, a
# reversal-buffer branch 0.35 and 1.65 ns. The clock wires are estimated here with the
# resistance and capacitance of that layer mix (kohm and pF per um, from setRC.tcl's layers).
set_wire_rc -clock -resistance 5.76e-4 -capacitance 1.69e-4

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
