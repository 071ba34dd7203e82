# Antenna repair after global routing

# Repair with a margin on the ratio
# Detailed routes differ from their guides, so a net repaired only to the limit can end
# over it after detailed routing, and each later round costs a reroute.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
