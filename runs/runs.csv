stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,run,hold_slow_ps,hold_fast_ps
place,-6.2,-38.7,-8.3,,,10240.6,8422e41-dirty,e1_first,,
grt,-197.7,-54857.5,-7.4,0,,10240.6,8422e41-dirty,e1_first,,
place,-72.2,-9423.7,-8.3,,,9866.3,8422e41-dirty,e1_no_timing_driven,,
grt,-96.4,-8599.0,-7.4,0,,10087.6,8422e41-dirty,e1_grt_adjust_025,,
place,-4.3,-9.5,-8.3,,,10350.1,8422e41-dirty,e1_density_045,,
grt,-91.4,-5962.3,-7.4,0,,10357.6,8422e41-dirty,e1_density_045,,
place,-3.2,-10.8,-7.9,,,10203.2,2063a04,e1_place,,
grt,-16.8,-393.5,-6.9,0,,10216.3,2063a04,e1_place,,
place,-4.7,-28.4,-8.1,,,9999.9,2063a04,e1_density_055,,
grt,-75.3,-4825.6,-6.8,0,,10005.2,2063a04,e1_density_055,,
cts,-288.7,-24449.6,-179.0,,,,2063a04-dirty,e2_cts_run2_before_repair,,
cts,-274.0,-13939.8,-175.8,,,,2063a04-dirty,e2_cts_tree_only,,
place,-2.4,-6.7,-8.1,,,10188.2,2063a04-dirty,e1_rtl_b,,
grt,-67.6,-1782.7,-7.4,0,,10191.2,2063a04-dirty,e1_rtl_b,,
grt,-29.1,-306.5,-7.4,0,,10191.9,2063a04-dirty,e1_rtl_b_critical_10,,
grt,-35.1,-215.9,-7.4,0,,10194.3,2063a04-dirty,e1_rtl_b_margin_30,,
place,-2.6,-2.9,-7.8,,,10184.8,2063a04-dirty,e1_rtl_c,,
grt,-47.1,-875.0,-6.8,0,,10198.7,2063a04-dirty,e1_rtl_c,,
grt,-12.8,-76.4,-6.8,0,,10209.1,2063a04-dirty,e1_rtl_c_critical_10_margin_30,,
grt,-47.4,-870.7,-6.8,0,,10210.9,2063a04-dirty,e1_rtl_c_critical_20_margin_30,,
route_global,-272.4,-52133.2,-178.9,0,,10513.2,2063a04-dirty,e2_tree_only_grt,,
place,-3.1,-6.6,-8.3,,,9845.5,2063a04-dirty,e1_rtl_d,,
place,-11.5,-13.9,-7.9,,,9977.6,b4bb6c6,e4_frozen,,
cts,-71.4,-7513.7,-132.7,,,11035.3,b4bb6c6,e4_frozen,,
place,8.6,0.0,-8.3,,,9794.5,b4bb6c6-dirty,e5_nested_gates,,
cts,3.0,0.0,-69.8,,,10627.2,b4bb6c6-dirty,e5_nested_gates,,
route_global,-39.1,-1464.9,-42.3,0,,10784.7,ba0a901,e5_nested_gates,-22.8,-42.3
signoff,-77.5,-7347.1,-42.9,0,147,10784.7,cf6b85a,e6_route,-13.2,-42.9
route_global,-15.7,-71.5,-62.0,1,,10815.9,69ac845,e7_route,,
signoff,-63.6,-2962.0,-44.6,0,0,10815.9,b4ba349,e7_route,-42.1,-44.1
place,-4.1,-9.0,-7.8,,,9971.0,2ed0b10,e8_gated_tree,,
cts,4.3,0.0,-21.4,,,10364.8,2ed0b10,e8_gated_tree,,
route_global,-10.4,-137.0,2.5,0,,10435.8,2ed0b10,e8_gated_tree,,
route_global,-27.9,-670.3,6.4,0,,10435.9,2ed0b10,e8_gated_tree_grid2,,
signoff,-37.5,-1340.0,-2.4,0,0,10435.9,2ed0b10,e8_gated_tree_grid2,,-2.4
cts,4.3,0.0,-21.4,,,10364.8,df066ac,e9_routed_repair,,
route_global,-28.7,-690.9,6.4,0,,10435.9,df066ac,e9_routed_repair,,
route,-35.9,-1639.7,1.3,,0,10435.9,df066ac,e9_routed_repair,,
eco_route,8.1,0.0,5.0,,0,10456.1,df066ac,e9_routed_repair,,
signoff,8.1,0.0,5.0,0,0,10456.1,d4b95b5,e9_routed_repair,19.4,5.0
signoff,8.1,0.0,5.0,0,0,10475.1,5cb2ff3,e9_class_eco,19.2,5.0
cts,4.3,0.0,-21.4,,,10364.8,cd76641,e10_release,,
route_global,-27.9,-670.3,6.4,0,,10435.9,cd76641,e10_release,,
route,-36.9,-1341.8,1.3,,0,10435.9,cd76641,e10_release,,
eco_route,7.7,0.0,6.0,,0,10456.1,cd76641,e10_release,,
signoff,7.7,0.0,6.0,0,0,10456.1,cd76641,e10_release,24.5,6.0
signoff,7.7,0.0,6.0,0,0,10475.3,cd76641,e10_release_eco,24.5,6.0
deck_drc,,,,,3,,fda2b39,e11_deck,,
deck_drc,,,,,3,,fda2b39,e11_deck_eco,,
access,,,,,10,,ec89e4b,e12_access_mirror,,
final,7.7,0.0,6.0,,0,10456.1,3bb7242,e12_release,,
signoff,7.7,0.0,6.0,0,0,10456.1,3bb7242,e12_release,24.5,6.0
signoff,7.7,0.0,6.0,0,0,10475.3,3bb7242,e12_release_eco,24.5,6.0
deck_drc,,,,,0,,3bb7242,e12_release,,
deck_drc,,,,,0,,3bb7242,e12_release_eco,,
route_global,-28.7,-690.9,6.4,0,,10435.9,3bb7242,e12_clean,,
eco_route,8.1,0.0,5.0,,0,,3bb7242,e12_clean,,
access,,,,,10,,3bb7242,e12_clean,,
final,8.1,0.0,5.0,,0,10456.1,597ed38,e12_clean,,
signoff,8.1,0.0,5.0,0,0,10456.1,597ed38,e12_clean,19.4,5.0
signoff,8.1,0.0,5.0,0,0,10475.3,597ed38,e12_clean_eco,19.2,5.0
deck_drc,,,,,0,,597ed38,e12_clean,,
deck_drc,,,,,0,,597ed38,e12_clean_eco,,
signoff,13.7,,3.7,,,,5375675,e14_release,,
signoff_metal,,,-23.2,,,,5375675,e14_release_metal,,
signoff_metal,13.7,,3.7,,6,10562.6,a926eb6,e15_candidate_metal,24.0,3.7
signoff_metal,13.7,,3.7,,0,10562.6,5b7b1e9,e15_candidate_metal2,24.0,3.7
signoff,13.7,,3.7,0,0,10562.6,a926eb6,e15_release,24.0,3.7
signoff,13.7,,3.7,0,0,10581.8,a926eb6,e15_release_eco,24.0,3.7
cts,,,,,,,55f16a5,e15_repeat,,
signoff_metal,13.7,,3.7,0,0,10562.6,5b7b1e9,e15_release_metal,24.0,3.7
repeat,,,,,,,5b7b1e9,e15_repeat_third,,
deck_drc,,,,,0,,a926eb6,e15_release,,
deck_drc,,,,,0,,5b7b1e9,e15_release_metal,,
signoff,13.7,,3.7,0,0,10562.6,dfbb882,e16_release,24.0,3.7
signoff,13.7,,3.7,0,0,10581.8,dfbb882,e16_release_eco,24.0,3.7
signoff_metal,13.7,,3.7,0,0,10562.6,dfbb882,e16_release_metal,24.0,3.7
release,13.7,,3.7,0,0,10562.6,dfbb882,e16_release,24.0,3.7
release,13.7,,3.7,0,0,10581.8,dfbb882,e16_release_eco,24.0,3.7
release,13.7,,3.7,0,0,10562.6,dfbb882,e16_release_metal,24.0,3.7
deck_drc,,,,,0,,dfbb882,e16_release_eco,,
deck_drc,,,,,0,,a926eb6,e15_release_eco,,
repeat,,,,,,,7f8bfc5,e16_class_repeat,,
signoff,13.7,,3.7,0,0,10581.8,7f8bfc5,e16_class_fixed,24.0,3.7
deck_drc,,,,,0,,7f8bfc5,e16_class_fixed,,
place,-339.2,-194909.7,-8.1,,,10574.7,3243aff,e17_place,,
place,-4.8,-10.9,-7.8,,,9870.7,0121199,e18_signoff,,
cts,1.1,0.0,-15.5,,,10274.2,0121199,e18_signoff,,
route_global,-10.0,-96.0,7.1,0,,10354.7,0121199,e18_signoff,,
eco_route,-3.6,-9.3,8.8,,0,,0121199,e18_signoff,,
eco2_route,5.3,0.0,9.5,,0,,5f06bdd,e18_signoff,,
signoff,5.3,,7.8,0,0,10379,28d44b5,e18_signoff,18.0,7.8
place,-4.8,-10.9,-7.8,,,9870.7,4cb79e9,e20_signoff,,
cts,1.1,0.0,-15.5,,,10274.2,4cb79e9,e20_signoff,,
route_global,-10.0,-96.0,7.1,0,,10354.7,4cb79e9,e20_signoff,,
eco_route,-3.6,-9.3,8.8,,0,,4cb79e9,e20_signoff,,
eco2_route,7.1,0.0,9.5,,0,,4cb79e9,e20_signoff,,
final,7.0,0.0,9.5,,0,10381.0,4cb79e9,e20_signoff,,
signoff,7.0,,7.3,0,0,10381,4cb79e9,e20_signoff,20.8,7.3
signoff,6.9,,9.3,0,0,10400.3,4cb79e9,e20_signoff_eco,22.0,9.3
signoff_metal,7.0,,9.3,0,0,10381,15deaac,e20_signoff_metal,19.8,9.3
deck_drc,,,,,0,,4cb79e9,e20_signoff,,
deck_drc,,,,,0,,4cb79e9,e20_signoff_eco,,
deck_drc,,,,,0,,15deaac,e20_signoff_metal,,
