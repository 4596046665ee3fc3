run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_standin_bringup,placement,0.147,0.00,-0.213,,,1602511
flow_first_real_placement,placement,-2.304,-269.68,-0.242,,,2421812
flow_first_real_placement,global route,0.352,0.00,0.103,539,,2485645
flow_rtl_pipelining,placement,0.056,0.00,-0.266,,,2484222
flow_clock_tree_and_routing,clock tree (stock tree),-0.136,-0.40,0.100,,,2487149
flow_clock_tree_and_routing,clock tree (root gates; SRAM pins on the tree),0.334,0.00,0.100,,,2503369
flow_clock_tree_and_routing,detailed route (first),0.075,0.00,0.004,797,0,2505380
flow_clock_tree_and_routing,detailed route (final),0.180,0.00,0.017,740,0,2525908
flow_sram_output_registers,detailed route (read registers at the pins),0.739,0.00,0.018,1190,0,2540781
flow_sram_pin_repair,detailed route (SRAM pin nets repaired),-0.301,-0.59,0.006,900,0,2527601
signoff_second_full,GDS,0.739,0.00,0.018,,0,2540781
flow_pdn_rings,global route (8 um rings; read registers after global placement),0.93,0.00,0.28,1795,,2540684
flow_sram_registers,global route (SRAM registers before global placement; old macro order),0.51,0.00,0.38,442,,2541189
flow_sram_registers,detailed route (sign-off electrical and slack groups),0.512,0.00,0.044,,0,
flow_west_corridor,global route (west macros 40 um in),0.69,0.00,0.24,441,,2538785
flow_row_swap,global route (u_sinrmem west in the third north row),0.51,0.00,0.38,169,,2542522
eco_second_layout,ECO on the 0393e46 layout (sign-off electrical and slack groups),0.739,0.00,0.018,,0,
signoff_third_full,GDS,0.506,0.00,0.039,169,0,2542588
signoff_rebuild_d5f2248,GDS (clean rebuild of the signed-off flow),0.506,0.00,0.039,160,0,2542588
flow_root_gates_spread,detailed route (sign-off power ir slack electrical),0.067,0.00,0.050,192,,2534417
release_1_0,GDS (clean checkout of 5c35fcf; make signoff and signoff --release),0.067,0.00,0.050,192,0,2534417
power_idle_trace,own idle-power check on the release layout (no new layout; virus 91.54 mW against 91.89 at sign-off; idle/virus 9.92%),,,,,,2534417
closure_setup_margin,GDS (slow-corner setup margin; sign-off slack electrical),0.749,0.00,0.053,101,0,2542822
ir_south_band_straps,GDS (merge of the moved VSS taps; sign-off power ir slack electrical),0.014,0.00,0.054,167,1,2534154
supply_taps,GDS (VSS taps 40 um east with TopMetal1 bridges; sign-off grid drc power ir only; drop 3.88/3.25 mV),,,,,0,
release_1_1,GDS (clean checkout of 635d43a; make signoff and signoff --release),0.741,0.00,0.061,104,0,2542600
power_recovery_gating_synthesis,synthesis (release 1.1 RTL; 579 register-level gates for 4411 bits; layout constraints gave 12 gates for 91 bits),,,,,,
power_recovery_read_and_multiplier_enables,GDS (804 gates for 6186 bits; whole sign-off 29 of 30 with record failing; virus 74.524 mW; one VSS drop hot spot),0.435,0.00,0.068,,0,2495180
power_recovery_rail_stubs,GDS (strong tree cells off rail stubs; whole sign-off 29 of 30 with record failing; virus 74.523 mW; no hot spot),0.420,0.00,0.066,76,0,2495150
release_1_2,GDS (clean checkout of 99ee314; make signoff and signoff --release),0.420,0.00,0.066,76,0,2495150
eco_cones_whole,GDS (ECO: cones replaced whole; frozen check only: 2414 rerouted nets),,,,,,
eco_random_pairing,GDS (ECO: pairing on random words; equiv 30 registers differ; fanout 9 on one pin),-0.039,-0.04,0.066,,0,
eco_record,GDS (ECO: proved pairing; signoff --record SIGNOFF PASS 31; 1656 rerouted nets; virus 74.541 mW),0.254,0.00,0.066,,0,
release_1_3,GDS (clean checkout of 3d1156e; make signoff (mdet 30 and mdet_eco 32 passed) and signoff --release on mdet_eco),0.254,0.00,0.066,,0,
spare_square_grid,GDS (spare cells on a square 14-column grid; spare report fails: 55 fabric registers beyond 150 um; utilization 51.99%),,,,,,
spare_staggered_grid,GDS (staggered grid 13 and 12 columns; 3 u_qmem1 input registers 156 to 163 um from a flop; utilization 51.74%),,,,,,
spare_release_layout,GDS (build of 0f0b500; make signoff: 29 passed and record to be written; spare report passed; utilization 51.90%),0.586,0.00,0.051,713,0,2547055
spare_mouth_approach,global route (scratch: full clusters out of the channel-mouth approaches; spare report passed; utilization 51.83%),,,,499,,
spare_mouth_channel,global route (scratch: channel clusters 30 um from the mouths as well; 2 registers 151 um from a back_clk flop),,,,169,,
release_1_4,GDS (clean checkout of 67fde7f; make signoff SIGNOFF PASS 30 and own checks; signoff --release PASS 30 and --record PASS 29),0.586,0.00,0.051,713,0,2547055
eco_status_slope_first,GDS (first ECO layout of release 1.5; frozen equiv crossings slack pass; DRC 2 M3.b notches at a branch via),0.586,0.00,0.051,,2,2547055
release_1_5,GDS (clean checkout of 0f628b6; base SIGNOFF PASS 30; ECO SIGNOFF PASS 31 and --release PASS 31; own checks pass but hot spots and spare reach),0.586,0.00,0.051,,0,2547055
release_1_6_first,GDS (clean checkout of 9b5cda6; make signoff SIGNOFF FAIL on record only (excepted_endpoints 6240 against 6224); own checks pass but one VDD hot spot; --record PASS 29),0.541,0.00,0.061,25,0,2547978
release_1_6,GDS (clean checkout of e5876a7; make signoff SIGNOFF PASS 30; own checks pass but one VDD hot spot; signoff --release PASS 30),0.541,0.00,0.061,25,0,2547978
release_1_7_record,GDS (development build of 1e9e465; repair stage on the routed release 1.6 DEF kept a leaf split and three moves; signoff --record PASS 29),0.543,0.00,0.060,25,0,2547980
release_1_7,GDS (clean checkout of 1783459; make signoff SIGNOFF PASS 29; own checks pass but rail-segments (one VSS segment 0.213 mV); hot-spot rule passes; 13 fault targets pass; signoff --release PASS 29),0.543,0.00,0.060,25,0,2547980
release_1_8_development,GDS (development build of bf5161c: six RTL repairs before the QR's; no fill; signoff 29 passed and record failed),0.696,0.00,0.073,,0,2549666
release_1_8,GDS (fresh clone of 9038e10 with metal and Activ fill; make signoff: SIGNOFF FAIL on goals (power 81.339 mW) and mutants (25 of 30) and record (old rows); density DRC passes; own checks miss utilization 53.65% and one VSS hot spot and 9 rail segments),0.626,0.00,0.047,255,0,2632931
release_1_8_1,GDS (fresh clone of 6cf62bf; make signoff: sign-off 28 passed and record failed on release 1.8 rows; own checks miss utilization 53.1% and one VDD hot spot; 14 fault targets pass),0.382,0.00,0.062,114,0,2606052
release_1_8_1_final,GDS (the clean build of 6cf62bf after a fast-forward to the release commit d699ab7; signoff PASS 29 with record 18 of 18),0.382,0.00,0.062,114,0,2606052
