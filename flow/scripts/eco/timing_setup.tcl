# Corners, libraries, extraction and reports of the ECO's sessions (eco.tcl, antenna_round.tcl)

define_corners slow fast
read_liberty -corner slow $::env(VD_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib
read_liberty -corner fast $::env(VD_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [split [string trim [read [open $::env(VD_KIT)/dont_use.txt]]] "\n"]

# Extract the routed wires ahead of the constraints
# The constraints time the design as they are read, to find the mean clock arrival. The
# extraction goes through a SPEF file, as in the flow's final report: with two corners
# defined, the parasitics that extract_parasitics leaves in the session read a worst setup
# slack of +2.18 ns on run r10's routed database, where the same wires read through its SPEF
# gave -0.61 ns at the slow corner (sign-off read -0.82 ns). The routed database is
# extracted in a session of its own, because extraction rewrites the session's wires: it
# drops the patches that detailed routing added for the minimum area rule (run r13: 701
# met3 minimum area markers), and detailed routing of the ECO then began at 221,558
# violations on the wires that it left (run r19).
# Each corner is extracted with the kit's rules for it, as the sign-off extracts it: the slow
# corner with the maximum rules (VD_RCX_SLOW), the fast corner with the minimum rules
# (VD_RCX_FAST). With the platform's single rule file (rcx_patterns.rules) for both, the ECO read
# 0.451 ns at ss_100C_1v60 on the enable of u_tables/g_entry[1].u_gate in run r48's second ECO,
# where the sign-off read 0.502 ns; the maximum rules read 0.502 ns on the same wires.
proc extract {name db} {
  foreach corner {slow fast} rules [list $::env(VD_RCX_SLOW) $::env(VD_RCX_FAST)] {
    set spef [file join $::env(VD_ECO_REPORTS) ${::vd_eco_prefix}${name}_$corner.spef]
    exec env VD_EXTRACT_DB=$db VD_EXTRACT_SPEF=$spef RCX_RULES=$rules \
      openroad -exit -no_init -threads [thread_count] \
      [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}

# Report the worst slacks and the electrical limits at each corner
proc vd_eco_report {label} {
  set line "eco: $label"
  foreach corner {slow fast} {
    append line [format ", %s setup %.3f hold %.3f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  append line ", [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts $line
}
