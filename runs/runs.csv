run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
plane_01,merge_plane,5cd30eb,synthesis,+4 (layout estimate),0,,,,6956,29177,plane_01_first_synthesis.rst
top_01,merge_engine,5cd30eb,synthesis,-5 (layout estimate),,,,,,20081,plane_01_first_synthesis.rst
plane_02,merge_plane,5cd30eb,placement,+19.8,0,,0 (worst spot 98%),,,30001,plane_02_first_placement.rst
top_02,merge_engine,5cd30eb,placement,+119,0,,0 (worst spot 105%),,,,plane_02_first_placement.rst
plane_03,merge_plane,1636e3e,clock tree (three ways of clocking the SRAMs),,,+21.5,,,,,plane_03_sram_clocks.rst
plane_04,merge_plane,1636e3e,detailed route,+32.8,0,+10.0,0,0,4849,32014,plane_04_first_route.rst
plane_05,merge_plane,1636e3e,whole sign-off (FAIL),+32.8,0,+10.0,0,0,4849,32014,plane_05_signoff.rst
plane_06,merge_plane,1636e3e,detailed route (hold margin 6 ps),+34.7,0,+7.7,0,0,,,plane_06_hold_margin.rst
plane_07,merge_plane,84e97a6,whole sign-off (PASS),+35.8,0,+9.6,0,0,4762,31071,plane_07_signoff_pass.rst
top_03,merge_engine,061ba02,detailed route and sign-off slack,+77,0,+9.5,0,0,4710,32281,top_03_first_route.rst
top_04,merge_engine,061ba02,detailed route,+81,0,+10.0,0,0,4578,29769,top_04_hold_and_line_buffer_clocks.rst
top_05,merge_engine,bcc348e,whole sign-off (FAIL),+73,0,+9.5,0,0,4323,26567,top_05_whole_signoff.rst
top_06,merge_engine,84e97a6,whole sign-off (FAIL),+124,0,+9.7,0,0,4370,26755,top_06_denser_grid_signoff.rst
plane_08,merge_plane,2d2a9f7,whole sign-off (PASS),+35.4,0,+8.6,0,0,4753,30934,top_07_supply_grid_for_partition_current.rst
top_07a,merge_engine,2d2a9f7 with M7 at 2.0 um,detailed route and static drop,+48.6 (layout),0,+10.9 (layout),0,0,,,top_07_supply_grid_for_partition_current.rst
top_07b,merge_engine,2d2a9f7 with M7 at 1.6 um,detailed route and static drop,+48.9 (layout),0,-2.8 (layout),0 (5% of the die over 100%),0,,,top_07_supply_grid_for_partition_current.rst
top_07c,merge_engine,2d2a9f7,detailed route and static drop,+28.8 (layout),0,+9.9 (layout),0 (4.8% of the die over 100%),0,4498,28184,top_07_supply_grid_for_partition_current.rst
top_08,merge_engine,2d2a9f7,whole sign-off (PASS),+35.0,0,+8.8,0,0,4498,28184,top_08_signoff_pass.rst
top_09,merge_engine,2d2a9f7,flat timing compared with the partition's run,+15.9 (flat check); +35.0 (flat in sign-off's timer),0,,,,,,top_09_flat_timing_gap.rst
top_10a,merge_engine,2d2a9f7 with the gap beside the left line buffers blocked,global route,-60.2 (layout),-141.1,-38.5 (layout),0,,,30689,top_10_overlap_add_path.rst
top_11,merge_engine,2d2a9f7,static drop bound with the reject revision's power,,,,,,,,top_11_drop_with_reject_power.rst
top_10b,merge_engine,2d2a9f7 with lane registers fenced to the pin side,global route (stopped on congestion),-1497 (layout; before repair),-355115,,31861 tracks,,,,top_10_overlap_add_path.rst
plane_09a,merge_plane_reject,8b067da,ECO to GDS and sign-off without bench (FAIL equiv),-50.0 (layout; placement estimate),-78.3,+6.6 (layout),0,,,,plane_09_reject_eco.rst
plane_09b,merge_plane_reject,8776076,ECO to GDS and sign-off without bench (all groups run passed; record not yet written),+35.4,0,+8.6,0,0,4759,30952,plane_09_reject_eco.rst
plane_10,merge_plane_reject,8f9a5e3,whole sign-off (PASS),+35.4,0,+8.6,0,0,4759,30952,plane_10_reject_signoff_pass.rst
top_12a,merge_engine_reject,3c6427e,whole sign-off (FAIL frozen),+35.0,0,+8.8,0,0,4498,28184,top_12_reject_signoff_pass.rst
top_12b,merge_engine_reject,2ecac3d,whole sign-off (PASS),+35.0,0,+8.8,0,0,4498,28184,top_12_reject_signoff_pass.rst
release_01,merge_plane,b7ec72b,whole sign-off from a clean checkout (PASS; --release PASS),+35.4,0,+8.6,0,0,4753,30934,release_01_clean_checkout.rst
release_01,merge_engine,b7ec72b,whole sign-off from a clean checkout (PASS; --release PASS),+35.0,0,+8.8,0,0,4498,28184,release_01_clean_checkout.rst
release_01,merge_plane_reject,b7ec72b,whole sign-off from a clean checkout (PASS; --release PASS),+35.4,0,+8.6,0,0,4759,30952,release_01_clean_checkout.rst
release_01,merge_engine_reject,b7ec72b,whole sign-off from a clean checkout (PASS; --release PASS),+35.0,0,+8.8,0,0,4498,28184,release_01_clean_checkout.rst
plane_11,merge_plane,70a8a10,timer correlation on the release 1.0 final database (no new layout),+9.1 hand-off check / +22.5 final stage / +35.4 sign-off,0,+8.6,,,,30911,plane_11_timer_correlation.rst
plane_12,merge_plane,53492c6,whole sign-off at both grades (PASS),+24.9 (892 ps) / +75.9 (943 ps),0,+3.0,0,0,4834,32007,plane_12_fast_grade_layout.rst
top_13,merge_engine,8bf0687,flat timing in sign-off's timer on the 1.0 layouts at both grades (FAIL at 0.892 ns),+35.0 (0.943 ns); -16.0 (0.892 ns),0; -1983.3,+8.6,,,,,top_13_flat_timing_signoff_timer.rst
top_14,merge_engine,53492c6,whole sign-off at both grades (PASS),+78.4 (892 ps) / +122.6 (943 ps),0,+11.3,0,0,4475,27949,top_14_fast_grade_top.rst
release_02,all eight configurations,fe7c3e2,whole sign-off from a clean checkout at both grades (PASS),+24.9 partition / +78.4 top (892 ps),0,+3.0 / +11.3,0,0,4834 / 4475,32007 / 27949,release_02_clean_checkout.rst
top_15,merge_engine,f8ffde8,flat timing with the top's own port reference and the hand-off models in sign-off's timer on the 1.1 layouts (PASS both revisions),+24.9 (892 ps) / +75.9 (943 ps),0,+11.3 / +3.1,,,,,top_15_flat_ports_and_handoff_models.rst
plane_13,merge_plane and merge_engine,98c04cd,whole sign-off with spare cells at both grades (PASS partition; top all but record),+20.3 partition / +51.9 top (892 ps),0,+12.2 / +10.1,0,0,4922 / 4363,32894 / 26416,plane_13_spare_cells.rst
plane_13b,merge_plane and merge_engine,ae6288b,power and clock checks of the same build without spare cells,,,,,,,,plane_13_spare_cells.rst
plane_14,merge_plane_reject,39c3671,metal-only reject revision on the spares: whole sign-off at both grades (all but record),+20.3 (892 ps) / +56.3 (943 ps),0,+12.2,0,0,4922,32894,plane_14_metal_only_reject.rst
release_03,all eight configurations,1829867,whole sign-off from a clean checkout at both grades (PASS; reject tops rerun after a full disk),+20.3 partition / +51.9 top (892 ps),0,+12.2 / +10.1,0,0,4922 / 4363,32894 / 26416,release_03_clean_checkout.rst
top_16,merge_engine,c277c70,flat check's register count against the top's sign-off on release 1.2's layouts,+20.3 (892 ps),0,+10.1,,,,,top_16_flat_register_count.rst
plane_15,merge_plane and merge_engine,714d446,pass-type clock gates: power by group before and after at both grades (46.99 / 45.25 mW partition; 215.60 / 208.50 mW top),+24.4 partition / +51.7 top (892 ps),0,+13.3 / +9.9,0,0,4898 / 4535,32676 / 28634,plane_15_power_recovery.rst
release_04,all eight configurations,714d446,whole sign-off from a clean checkout at both grades (PASS; power goals met),+24.4 partition / +51.7 top (892 ps),0,+13.3 / +9.9,0,0,4898 / 4535,32676 / 28634,release_04_clean_checkout.rst
top_17,merge_engine,6ebabbe / 0cb5ef8,clock tree and global route of releases 1.3 and 1.2 traced (no new build; RVT-only tree in 1.3 against mostly SLVT and LVT in 1.2),+5.6 / +24.7 (892 ps global route),0,+10.1 / +10.2,,,4534 / 4362,28610 / 26392,top_17_clock_tree_trace.rst
top_18,merge_plane and merge_engine,0369460,held outline: both levels rebuilt to final with release 1.3's outline from settings (final DEFs equal to the release 1.3 build); outline check passes on release 1.3's hand-off LEFs and fails on release 1.2's,,,,,,,,top_18_outline_held.rst
plane_16,merge_plane_reject (substitution case),9b51a79,substitution case through the held route: frozen equiv routing drc and slack at 943 ps and slack at 892 ps; change paths +171.6 / +120.6 ps setup and +20.1 ps hold in sign-off's timer,+23.5 (892 ps) / +66.6 (943 ps),0,+12.5,,0,,,plane_16_substitution_routed.rst
top_19,merge_engine,b48ebc1,designed top clock tree in four steps on release 1.3's partitions; step 3 kept (named SLVT register trees under a matched trunk; hold repair of missed ends; density 0.70),+18.1 (892 ps global route),0,+6.3,2,,4284 / 4311,25556 / 25879,top_19_designed_clock_tree.rst
release_05,all eight configurations,b48ebc1,whole sign-off from a clean checkout with the designed top clock tree (PASS; own checks and hand-off pass),+24.4 partition / +49.3 top (892 ps),0,+13.3 / +5.4,0,0,4898 / 4285,32676 / 25556,release_05_clean_checkout.rst
top_20,merge_engine,5598dfc,trunk matched at global route on estimates from the extraction rules with a route allowance; partitions +6.0 to +7.9 ps (SS) and -6.3 to -4.7 ps (FF) in the flat check; stability builds routed and timed for clocks; lane-3 spare trial not adopted,+70.1 (892 ps) / +121.1 (943 ps),0,+8.6,,,4276.9,25472,top_20_trunk_on_rule_estimates.rst
release_06,all eight configurations,03b8e9f,whole sign-off from a clean checkout with the trunk matched on rule-based estimates (PASS; own checks and hand-off pass; release runs),+24.4 partition / +70.1 top (892 ps),0,+13.3 / +8.6,0,0,4898 / 4277,32676 / 25496,release_06_clean_checkout.rst
release_07,all eight configurations,c5d0216,plain make signoff of a clean checkout of the declared commit with release_06's record (PASS with the record check; own checks and hand-off pass),+24.4 partition / +70.1 top (892 ps),0,+13.3 / +8.6,0,0,4898 / 4277,32676 / 25496,release_07_confirming_run.rst
