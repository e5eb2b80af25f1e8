# A stage ends on the layout tool's checks of what it has built so far. Supply pins reach the
# rails only once the cells are legal, and slack and limits wait for the clock tree.
set checks [dict create \
  2_1_floorplan {clocked} 2_2_macros {clocked} 2_3_pins {clocked} \
  2_4_pdn {power_grid clocked} 2_5_scan {power_grid clocked} \
  3_1_gplace {clocked} 3_2_scan_chains {clocked timed} 3_3_dplace {placement power_grid clocked timed} \
  4_1_cts {placement power_grid clocked timed} 5_1_grt {placement power_grid clocked timed} \
  5_2_drt {placement power_grid clocked timed routed route_violations antennas} \
  5_3_trim {placement power_grid clocked timed routed route_violations antennas} \
  5_4_setup {placement power_grid clocked timed routed route_violations antennas} \
  5_5_hold {placement power_grid clocked timed routed route_violations antennas} \
  6_1_fill {placement power_grid clocked timed routed route_violations antennas}]
# Stages from the clock tree on time several corners, and the checks then read the first (SS);
# STA-1556 says so.
check_run -allow STA-1556 [dict get $checks $::stage]
