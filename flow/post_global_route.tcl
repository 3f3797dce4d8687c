# ANTENNAS
# Diodes go in at global route with a ratio margin. Every later round costs
# another pass of the detailed router.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
