# The stock repair leaves nets that break the ratio in the final GDS, so a
# second pass repairs to 30% under the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
