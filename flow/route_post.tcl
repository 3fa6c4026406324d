# Antenna repair on the global route (ANTENNA_REPAIR = 1), one iteration
# without margin: the diodes are in place before the detailed route, so
# that route places their wires from its first pass and the round after it
# (MAX_REPAIR_ANTENNAS_ITER_DRT) starts from the few nets that the global
# route's wires did not show. Five iterations at a 30% margin inserted
# 8,649, 3,578, 2,401, 1,691 and 1,277 diodes on run a35k's route and did
# not converge (run a35kr); the one round after the detailed route of run
# A8 moved 2,520 cells for 5,489 diodes and its route began again at 52,802
# violations.
repair_antennas -iterations 1
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
