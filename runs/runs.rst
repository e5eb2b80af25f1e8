Runs
====

Figures are at SS (0.63 V, 100 C) with 5% OCV and the functional constraints. Before the
clock tree they rest on ideal clocks and on wires estimated from the placement, and the SRAM
paths rest on the typical-only fakeram views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01_first_placement <01_first_placement.rst>`_ (69,286 cells), before timing repair
     - legal placement
     - -107.2
     - -17,971
     - not judged
     - 0.100
     - not routed
     - 10,803 synthesized, 5,899 macros
   * - `01_first_placement <01_first_placement.rst>`_ (69,286 cells)
     - detailed placement
     - +43.2
     - 0
     - -10.8 (ideal clocks)
     - 0.100
     - not routed
     - 12,424 placed, 5,899 macros
   * - `01_first_placement <01_first_placement.rst>`_ (70,041 cells), before timing repair
     - legal placement
     - -38.5
     - -266
     - not judged
     - 0.100
     - not routed
     - 12,442 placed, 5,899 macros
   * - `01_first_placement <01_first_placement.rst>`_ (70,041 cells)
     - detailed placement
     - +39.2
     - 0
     - -9.8 (ideal clocks)
     - 0.100
     - not routed
     - 12,448 placed, 5,899 macros
   * - `02_clock_tree <02_clock_tree.rst>`_ (70,073 cells)
     - clock tree and repair
     - +20.6
     - 0
     - +9.3
     - not routed
     - not routed
     - 13,052 placed, 5,899 macros
   * - `03_route <03_route.rst>`_ (earlier snapshot), first detailed route
     - detailed route, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - 1,133 markers on the supply grid and rails
     - not judged
   * - `03_route <03_route.rst>`_ (70,073 cells)
     - global route and repair
     - +13.3
     - 0
     - +8.9
     - 0
     - not routed
     - 13,168 placed, 5,899 macros
   * - `03_route <03_route.rst>`_ (70,073 cells)
     - detailed route, SRAM branch sizing, fill
     - +22.1 (extracted)
     - 0
     - +7.6 (extracted)
     - 0
     - 0 (router)
     - 13,168 placed, 5,899 macros
   * - `03_route <03_route.rst>`_ (70,073 cells), sign-off slack, clocks and electrical
     - fill, final DEF and GDS
     - +38.9
     - 0
     - +7.1
     - 0
     - 0 (router); decks not run
     - 13,168 placed, 5,899 macros
   * - `04_first_signoff <04_first_signoff.rst>`_ (70,064 cells), whole sign-off run, SIGNOFF FAIL
     - fill, final DEF and GDS
     - +38.9
     - 0
     - +7.1
     - 0
     - 234 judged deck markers (M7.W.2 110, V1.S.3 124, in 69 windows); drop 3.29% VDD, 3.51% VSS
     - 13,046 placed, 5,899 macros
   * - `05_power_grid <05_power_grid.rst>`_ (70,073 cells), M9 straps at 5.4 um, before the deck fixes
     - sign-off IR drop
     - not judged
     - not judged
     - not judged
     - 0
     - not run; drop 1.22% VDD, 1.54% VSS
     - 13,168 placed, 5,899 macros
   * - `05_power_grid <05_power_grid.rst>`_ (70,073 cells), sign-off ir, drc, routing, macros, grid, slack, clocks
     - fill, final DEF and GDS
     - +43.1
     - 0
     - +5.8
     - 0
     - 0 judged deck markers (69 windows); drop 1.22% VDD, 1.54% VSS
     - 13,168 placed, 5,899 macros
   * - `06_signoff_pass <06_signoff_pass.rst>`_ (70,064 cells), runs 06 (--record) and 07, SIGNOFF PASS
     - fill, final DEF and GDS
     - +43.1
     - 0
     - +5.8
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.22% VDD, 1.54% VSS
     - 13,046 placed, 5,899 macros
   * - `07_closure <07_closure.rst>`_ (70,064 cells), run 08 (make signoff from an empty build folder), record failed on the moved figures
     - fill, final DEF and GDS
     - +45.9
     - 0
     - +9.0
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.23% VDD, 1.54% VSS
     - 12,943 placed, 5,899 macros
   * - `07_closure <07_closure.rst>`_ (70,064 cells), run 09 (--record on the layout of run 08), SIGNOFF PASS
     - fill, final DEF and GDS
     - +45.9
     - 0
     - +9.0
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.23% VDD, 1.54% VSS
     - 12,943 placed, 5,899 macros
   * - `08_release <08_release.rst>`_ (70,064 cells), runs 10 (make signoff from an empty build folder) and 11 (--release)
     - fill, final DEF and GDS
     - +45.9
     - 0
     - +9.0
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.23% VDD, 1.54% VSS
     - 12,943 placed, 5,899 macros
   * - `09_window_edge <09_window_edge.rst>`_ (70,246 cells), run 12 (rebuild of the window-edge RTL), SIGNOFF PASS, setup below release 1.0
     - fill, final DEF and GDS
     - +42.4
     - 0
     - +10.1
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.49% on the worse rail
     - 12,997 placed, 5,899 macros
   * - `09_window_edge <09_window_edge.rst>`_ (70,246 cells), run 13 (threshold swap on the routed design), SIGNOFF PASS, SRAM clock check failed
     - fill, final DEF and GDS
     - +47.0
     - 0
     - +10.1
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.16% VDD, 1.49% VSS
     - 12,997 placed, 5,899 macros
   * - `09_window_edge <09_window_edge.rst>`_ (70,246 cells), run 14 (pair search of the SRAM branch), SIGNOFF PASS, SRAM clock check failed
     - fill, final DEF and GDS
     - +46.2
     - 0
     - +10.1
     - 0
     - 0 judged deck markers (69 windows), LVS clean
     - 12,997 placed, 5,899 macros
   * - `09_window_edge <09_window_edge.rst>`_ (70,246 cells), run 15 (branch trim in rounds), SIGNOFF PASS, clock check passed
     - fill, final DEF and GDS
     - +46.6
     - 0
     - +10.1
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.16% VDD, 1.49% VSS
     - 12,997 placed, 5,899 macros
   * - `10_release_1_1 <10_release_1_1.rst>`_ (70,246 cells), runs 16 (make signoff from an empty build folder) and 17 (--release), SIGNOFF PASS
     - fill, final DEF and GDS
     - +46.6
     - 0
     - +10.1
     - 0
     - 0 judged deck markers (69 windows; 297 of 345 over 21 draws), LVS clean; drop 1.16% VDD, 1.49% VSS
     - 12,997 placed, 5,899 macros
   * - `10_release_1_1 <10_release_1_1.rst>`_ (70,246 cells), run 18 (--record on the same layout), SIGNOFF PASS
     - fill, final DEF and GDS
     - +46.6
     - 0
     - +10.1
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.16% VDD, 1.49% VSS
     - 12,997 placed, 5,899 macros
   * - `12_macro_clocks <12_macro_clocks.rst>`_ (73,009 cells), run 19 (first layout with the SRAM clock gates), SIGNOFF FAIL on record alone
     - fill, final DEF and GDS
     - +47.0
     - 0
     - +9.7
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.96% VDD, 1.57% VSS
     - 13,133 placed, 5,899 macros
   * - `12_macro_clocks <12_macro_clocks.rst>`_ (73,009 cells), run 20 (branch search by spread, hold ECO), SIGNOFF FAIL on record alone
     - fill, final DEF and GDS
     - +50.3
     - 0
     - +12.8
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.11% VDD, 1.55% VSS
     - 13,257 placed, 5,899 macros
   * - `12_macro_clocks <12_macro_clocks.rst>`_ (73,009 cells), run 21 (LVT clock gates), SIGNOFF FAIL on record alone
     - fill, final DEF and GDS
     - +50.8
     - 0
     - +12.8
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 1.33% VDD, 1.55% VSS
     - 13,233 placed, 5,899 macros
   * - `12_macro_clocks <12_macro_clocks.rst>`_ (70,338 cells), run 22 (max synthesis effort; slack, power and drop only)
     - fill, final DEF and GDS
     - +46.7
     - 0
     - +12.6
     - 0
     - not run; drop 0.99% VDD, 1.07% VSS
     - 12,999 placed, 5,899 macros
   * - `12_macro_clocks <12_macro_clocks.rst>`_ (70,338 cells), run 23 (--record on run 22's layout), SIGNOFF PASS
     - fill, final DEF and GDS
     - +46.7
     - 0
     - +12.6
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 0.99% VDD, 1.07% VSS
     - 12,999 placed, 5,899 macros
   * - `13_release_1_2 <13_release_1_2.rst>`_ (70,338 cells), runs 24 (make signoff from an empty build folder) and 25 (--release), SIGNOFF PASS
     - fill, final DEF and GDS
     - +46.7
     - 0
     - +12.6
     - 0
     - 0 judged deck markers (69 windows), LVS clean; drop 0.99% VDD, 1.07% VSS
     - 12,999 placed, 5,899 macros
   * - `15_speed_grade_trial <15_speed_grade_trial.rst>`_ (68,306 cells), run 32 at 833 ps with SLVT cells allowed
     - global route and repair
     - +1.7
     - 0
     - +9.7
     - 3 edges
     - not routed
     - 13,160 placed, 5,899 macros
   * - `15_speed_grade_trial <15_speed_grade_trial.rst>`_ (68,306 cells), run 32 continued
     - fill, final DEF and GDS
     - +10.7
     - 0
     - +13.2
     - 0
     - 0 router violations
     - 13,246 placed, 5,899 macros
   * - `15_speed_grade_trial <15_speed_grade_trial.rst>`_ (68,306 cells), runs 33 and 34, sign-off at 833 ps of run 32's layout
     - fill, final DEF and GDS
     - +13.8
     - 0
     - +12.8
     - 0
     - 0 judged deck markers, LVS clean; drop 1.51% VDD, 2.08% VSS (over the limit)
     - 13,124 placed, 5,899 macros
   * - `15_speed_grade_trial <15_speed_grade_trial.rst>`_ (68,306 cells), run 35, with the rail-stub blockage
     - fill, final DEF and GDS
     - +27.7
     - 0
     - +13.3
     - 11 edges at global route
     - 0 router violations
     - 13,247 placed, 5,899 macros
   * - `15_speed_grade_trial <15_speed_grade_trial.rst>`_ (68,306 cells), run 36, sign-off at 833 ps of run 35's layout (--record), SIGNOFF PASS
     - fill, final DEF and GDS
     - +30.6
     - 0
     - +12.6
     - 0
     - 0 judged deck markers, LVS clean; drop 1.22% VDD, 1.44% VSS
     - 13,125 placed, 5,899 macros
   * - `15_speed_grade_trial <15_speed_grade_trial.rst>`_ (68,306 cells), run 37, sign-off at 1000 ps of run 35's layout (--record), SIGNOFF PASS
     - fill, final DEF and GDS
     - +197.6
     - 0
     - +12.6
     - 0
     - 0 judged deck markers, LVS clean; drop 1.02% VDD, 1.20% VSS
     - 13,125 placed, 5,899 macros
   * - `16_release_2_0 <16_release_2_0.rst>`_ (68,306 cells), runs 38 (make signoff from an empty build folder) and 39 (--release), at 1000 ps, SIGNOFF PASS
     - fill, final DEF and GDS
     - +197.6
     - 0
     - +12.6
     - 0
     - 0 judged deck markers (34 draws, 312 windows), LVS clean; drop 1.02% VDD, 1.20% VSS
     - 13,125 placed, 5,899 macros
   * - `16_release_2_0 <16_release_2_0.rst>`_ (68,306 cells), runs 38 and 40 (--release), at 833 ps, SIGNOFF PASS
     - fill, final DEF and GDS
     - +30.6
     - 0
     - +12.6
     - 0
     - 0 judged deck markers (34 draws, 312 windows), LVS clean; drop 1.22% VDD, 1.44% VSS
     - 13,125 placed, 5,899 macros
   * - `17_spare_cell_base <17_spare_cell_base.rst>`_ (68,306 cells), run 41, spares created before the electrical repair
     - fill, final DEF and GDS
     - +15.0 (flow)
     - 0
     - +13.2 (flow)
     - 9 edges
     - not judged
     - 19,200 with macros, 60% utilization
   * - `17_spare_cell_base <17_spare_cell_base.rst>`_ (68,306 cells), run 42, spares in free sites after the legal placement
     - fill, final DEF and GDS
     - +23.6 (flow)
     - 0
     - +13.1 (flow)
     - 10 edges
     - not judged
     - 13,362 placed (178 of them spares), 5,899 macros
   * - `17_spare_cell_base <17_spare_cell_base.rst>`_ (68,306 cells), run 43, sign-off at 833 ps of run 42's layout, SIGNOFF PASS
     - fill, final DEF and GDS
     - +27.0
     - 0
     - +12.5
     - 10 edges
     - 0 judged deck markers, LVS clean; drop 1.23% VDD, 1.44% VSS
     - 13,362 placed, 5,899 macros
   * - `18_eco1_scan_shift <18_eco1_scan_shift.rst>`_ (68,178 cells from the patched RTL), run 44, ECO 1 on run 42's layout
     - metal-only ECO on M1 to M5
     - +23.6 (flow)
     - 0
     - +13.1 (flow)
     - not global-routed again
     - 0 router violations
     - 13,362 placed, 5,899 macros
   * - `18_eco1_scan_shift <18_eco1_scan_shift.rst>`_ (68,178 cells), run 45, sign-off at 833 ps of run 44's layout (--record), SIGNOFF PASS
     - metal-only ECO on M1 to M5
     - +27.0
     - 0
     - +12.5
     - not global-routed again
     - 0 judged deck markers, LVS clean; drop 1.23% VDD, 1.44% VSS
     - 13,362 placed, 5,899 macros
   * - `18_eco1_scan_shift <18_eco1_scan_shift.rst>`_ (68,178 cells), run 46, sign-off at 1000 ps of run 44's layout (--record), SIGNOFF PASS
     - metal-only ECO on M1 to M5
     - +194.0
     - 0
     - +12.5
     - not global-routed again
     - 0 judged deck markers, LVS clean
     - 13,362 placed, 5,899 macros
   * - `19_release_2_1 <19_release_2_1.rst>`_ (68,178 cells), runs 47 (make signoff from an empty build folder) and 48 (--release), at 1000 ps, SIGNOFF PASS
     - metal-only ECO on M1 to M5
     - +194.0
     - 0
     - +12.5
     - 10 edges (base)
     - 0 judged deck markers (60 draws, 319 windows; 9,14 not drawn), LVS clean; drop 1.03% VDD, 1.20% VSS
     - 13,362 placed, 5,899 macros
   * - `19_release_2_1 <19_release_2_1.rst>`_ (68,178 cells), runs 47 and 49 (--release), at 833 ps, SIGNOFF PASS
     - metal-only ECO on M1 to M5
     - +27.0
     - 0
     - +12.5
     - 10 edges (base)
     - 0 judged deck markers (60 draws, 319 windows; 9,14 not drawn), LVS clean; drop 1.23% VDD, 1.44% VSS
     - 13,362 placed, 5,899 macros
   * - `17_spare_cell_base <17_spare_cell_base.rst>`_ (68,306 cells), run 50, sign-off at 1000 ps of run 42's layout, SIGNOFF PASS
     - fill, final DEF and GDS
     - +194.0
     - 0
     - +12.5
     - 10 edges
     - 0 judged deck markers, LVS clean
     - 13,362 placed, 5,899 macros
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t1
     - global route
     - -62.2 placed; +3.5 at global route
     - 0 at global route
     - +8.1
     - 0 after repair
     - not routed
     - 19,343 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t2
     - global route
     - -52.6 placed; +14.6
     - 0 at global route
     - +8.0
     - 9 gcells after repair
     - not routed
     - 19,435 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t3
     - global route
     - -62.2 placed; +3.7
     - 0 at global route
     - +5.3
     - 0 after repair
     - not routed
     - 19,287 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t4
     - global route
     - -14.0 placed; +14.2
     - 0 at global route
     - +5.2
     - 5 gcells after repair
     - not routed
     - 19,051 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t5
     - global route
     - +13.8 placed; +6.1
     - 0 at global route
     - +5.4
     - 6 gcells after repair
     - not routed
     - 19,232 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t6
     - global route
     - +13.8 placed; +3.6
     - 0 at global route
     - +5.5
     - 18 gcells after repair
     - not routed
     - 19,118 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t7
     - global route
     - -8.0 placed; +12.7
     - 0 at global route
     - +5.5
     - 0 after repair
     - not routed
     - 19,123 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t8
     - global route
     - +13.8 placed; +10.6
     - 0 at global route
     - +5.4
     - 6 gcells after repair
     - not routed
     - 19,101 with macros (global route)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (compact die, 27,998 um2), trial t9, routed
     - fill, final DEF and GDS
     - -17.4 placed; +22.9 at global route; +27.7 final
     - 0
     - +13.3
     - 0 after repair
     - 0 router violations; drop at 1.2 GHz 1.61% VDD, 0.99% VSS (power and IR checks alone)
     - 19,241 with macros (flow report)
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (68,178 cells), run 51, first compact layout at 1000 ps, --record, SIGNOFF PASS
     - fill, final DEF and GDS
     - +200.0
     - 0
     - +11.6
     - 0 after repair
     - 0 judged deck markers (one draw), LVS clean; drop 1.92% VDD, 1.71% VSS
     - 13,583 placed, 5,899 macros
   * - `20_release_3_0_trials <20_release_3_0_trials.rst>`_ (68,178 cells), run 52, the same layout at 833 ps, SIGNOFF FAIL (ir)
     - fill, final DEF and GDS
     - +33.0
     - 0
     - +11.6
     - 0 after repair
     - 0 judged deck markers (one draw), LVS clean; drop 2.30% VDD, 2.04% VSS (over 2%)
     - 13,583 placed, 5,899 macros
   * - `21_release_3_0 <21_release_3_0.rst>`_ (68,178 cells), run 53, the compact layout at 1000 ps, --record, SIGNOFF PASS
     - fill, final DEF and GDS
     - +194.3
     - 0
     - +10.2
     - 0 after repair
     - 0 judged deck markers (59 of 294 windows), LVS clean; drop 1.34% VDD, 0.83% VSS
     - 13,233 placed, 5,899 macros
   * - `21_release_3_0 <21_release_3_0.rst>`_ (68,178 cells), run 54, the same layout at 833 ps, --record, SIGNOFF PASS
     - fill, final DEF and GDS
     - +27.3
     - 0
     - +10.2
     - 0 after repair
     - 0 judged deck markers (59 of 294 windows), LVS clean; drop 1.61% VDD, 0.99% VSS
     - 13,233 placed, 5,899 macros
   * - `21_release_3_0 <21_release_3_0.rst>`_ (68,178 cells), run 55, make signoff-compact from an empty build folder, at 1000 ps, SIGNOFF PASS
     - fill, final DEF and GDS (the same DEF as run 53)
     - +194.3
     - 0
     - +10.2
     - 0 after repair
     - 0 judged deck markers (59 of 294 windows), LVS clean; drop 1.34% VDD, 0.83% VSS
     - 13,233 placed, 5,899 macros
   * - `21_release_3_0 <21_release_3_0.rst>`_ (68,178 cells), run 56, make signoff-compact from an empty build folder, at 833 ps, SIGNOFF PASS
     - fill, final DEF and GDS (the same DEF as run 54)
     - +27.3
     - 0
     - +10.2
     - 0 after repair
     - 0 judged deck markers (59 of 294 windows; 207 over 13 draws), LVS clean; drop 1.61% VDD, 0.99% VSS
     - 13,233 placed, 5,899 macros
   * - `22_shift_checks <22_shift_checks.rst>`_ (68,178 cells), run 57, make signoff of release 2.1 from an empty build folder on the shift checks' patched RTL, at 1000 ps, SIGNOFF PASS
     - metal-only ECO on M1 to M5 (the same final DEF as run 47)
     - +194.0
     - 0
     - +12.5
     - 10 edges (base)
     - 0 judged deck markers in the run's own draw, LVS clean; drop 1.03% VDD, 1.20% VSS
     - 13,362 placed, 5,899 macros
   * - `22_shift_checks <22_shift_checks.rst>`_ (68,178 cells), run 58, the same make signoff, at 833 ps, SIGNOFF PASS
     - metal-only ECO on M1 to M5 (the same final DEF as run 47)
     - +27.0
     - 0
     - +12.5
     - 10 edges (base)
     - 0 judged deck markers in the run's own draw, LVS clean; drop 1.23% VDD, 1.44% VSS
     - 13,362 placed, 5,899 macros
   * - `22_shift_checks <22_shift_checks.rst>`_ (68,178 cells), run 59, make signoff of release 3.0 from an empty build folder on the shift checks' patched RTL, at 1000 ps, SIGNOFF PASS
     - fill, final DEF and GDS (the same DEF as runs 53 to 56)
     - +194.3
     - 0
     - +10.2
     - 0 after repair
     - 0 judged deck markers in the run's own draw, LVS clean; drop 1.34% VDD, 0.83% VSS
     - 13,233 placed, 5,899 macros
   * - `22_shift_checks <22_shift_checks.rst>`_ (68,178 cells), run 60, the same make signoff, at 833 ps, SIGNOFF PASS
     - fill, final DEF and GDS (the same DEF as runs 53 to 56)
     - +27.3
     - 0
     - +10.2
     - 0 after repair
     - 0 judged deck markers in the run's own draw, LVS clean; drop 1.61% VDD, 0.99% VSS
     - 13,233 placed, 5,899 macros

Some sign-off runs built no layout. The power runs of release 1.1 are in "Macro power of release
1.1", and runs 26 to 31, the default mutant draw and the draws with seeds 1 to 5, in "Mutant
survivors". From run 32 on, setup is given at the period that the row names, 833 ps where it
names none.
