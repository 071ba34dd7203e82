# Antenna repair after global routing

# Protect every gate with margin
# The SRAM inputs carry antenna gate areas only in the kit copy of their LEF, and a
# margin of 30% keeps nets that the detailed router lengthens within the rule.
repair_antennas -iterations 2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
