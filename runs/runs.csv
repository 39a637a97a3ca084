run,level,rtl_cells,stage,wns_ps,tns_ps,hold_ps,congested_gcells,overflow,drc,core_um,utilization_pct,cells,cell_area_um2,slvt_pct,record
001,brotli_engine,57451,place,23.2,0.0,25.2,n/a,n/a,n/a,326.3 x 134.5,58.8,65005,10990.9,5.3,001_engine_first_placement.rst
002,brotli_engine,57451,place,26.0,0.0,14.6,n/a,n/a,n/a,317.1 x 134.5,60.7,64347,10980.7,8.1,001_engine_first_placement.rst
003,brotli_engine,57664,place,33.2,0.0,22.3,n/a,n/a,n/a,317.1 x 134.5,60.6,64405,10938.0,5.7,002_engine_scan_chains.rst
004,brotli_engine,42285,place,30.9,0.0,23.5,2643,0,n/a,317.1 x 114.5,61.2,48996,7343.9,9.0,003_engine_band_depth.rst
005,brotli_engine,42285,place,39.0,0.0,25.6,1775,0,n/a,317.1 x 124.5,56.3,48291,7320.9,6.7,003_engine_band_depth.rst
006,brotli_engine,42285,place,33.6,0.0,23.0,113,0,n/a,317.1 x 134.5,52.0,48041,7290.0,4.7,003_engine_band_depth.rst
007,brotli_engine,42285,place,34.7,0.0,22.9,129,0,n/a,317.1 x 134.5,52.1,48142,7305.2,5.1,007_engine_pin_layer.rst
008,brotli_engine,42828,place,40.5,0.0,23.7,129,0,n/a,317.1 x 134.5,52.3,48881,7388.4,7.9,007_engine_pin_layer.rst
010,brotli_encoder,n/a,place,-217.6,-4314.2,4.7,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,010_top_first_placement.rst
011,brotli_encoder,n/a,place,-644.2,-807208.5,3.0,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,010_top_first_placement.rst
012,brotli_encoder,n/a,place,-140.7,-1125.5,-2.3,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,010_top_first_placement.rst
013,brotli_encoder,n/a,place,-794.2,-264068.9,3.6,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,010_top_first_placement.rst
014,brotli_encoder,n/a,place,-488.4,-30979.6,-5.3,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,010_top_first_placement.rst
015,brotli_encoder,38385,place,-35.5,-245.0,19.3,n/a,n/a,n/a,n/a,n/a,63077,8107.5,n/a,010_top_first_placement.rst
016,brotli_encoder,39254,place,-123.6,-593.2,36.2,n/a,n/a,n/a,n/a,n/a,66299,8768.2,n/a,010_top_first_placement.rst
017,brotli_encoder,39254,place,-30.7,-65.5,24.3,n/a,n/a,n/a,n/a,n/a,66815,8888.4,n/a,010_top_first_placement.rst
018,brotli_encoder,39254,place,-51.8,-335.8,32.6,n/a,n/a,n/a,n/a,n/a,67066,8874.8,n/a,010_top_first_placement.rst
019,brotli_encoder,n/a,place,-92.3,-1032.3,32.4,n/a,n/a,n/a,n/a,n/a,67689,8911.0,n/a,019_top_port_timing.rst
020,brotli_encoder,n/a,place,40.0,0.0,19.2,n/a,n/a,n/a,n/a,n/a,69815,9179.8,n/a,019_top_port_timing.rst
021,brotli_encoder,n/a,place,30.4,0.0,26.7,n/a,n/a,n/a,n/a,n/a,72235,9468.5,n/a,019_top_port_timing.rst
022,brotli_encoder,39376,place,5.8,0.0,30.4,n/a,n/a,n/a,458.3 x 596.4,75.6,70275,9224.4,7.9,022_top_scan_chains.rst
023,brotli_encoder,39376,place,3.5,0.0,26.9,n/a,n/a,n/a,458.3 x 596.4,75.7,71222,9347.3,8.6,022_top_scan_chains.rst
030,brotli_engine,42828,route,-21.7,-103.9,10.7,140,0,0,317.1 x 134.5,52.8,50895,7621.1,4.2,030_engine_route.rst
031,brotli_engine,42828,route,40.2,0.0,21.2,435,0,0,317.1 x 134.5,52.7,49589,7580.2,5.8,030_engine_route.rst
032,brotli_engine,42828,route,22.2,0.0,20.5,92,0,0,317.1 x 134.5,52.5,48980,7488.8,4.4,030_engine_route.rst
033,brotli_engine,42828,route,36.9,0.0,25.9,99,0,0,317.1 x 134.5,52.7,49824,7590.4,5.4,030_engine_route.rst
034,brotli_engine,42828,route,38.1,0.0,10.4,83,0,0,317.1 x 134.5,53.0,50364,7706.4,4.6,034_engine_close.rst
050,brotli_encoder,39376,clock,-362.1,-25727.9,11.0,n/a,n/a,n/a,458.3 x 596.4,75.8,74668,9715.4,15.9,050_top_clock_route.rst
050,brotli_encoder,39376,global_route,-367.6,-15840.8,17.8,3610,0,n/a,458.3 x 596.4,75.9,77193,9919.9,15.4,050_top_clock_route.rst
060,brotli_engine,42828,route,36.6,0.0,8.4,107,0,0,317.1 x 134.5,52.9,50002,7646.0,5.5,060_engine_ir_drop.rst
073,brotli_encoder,39376,route,-411.9,-25139.8,3.0,n/a,0,0,458.3 x 596.4,n/a,76757,9972.4,11.4,071_ir_levels.rst
074,brotli_engine,42828,route,31.3,0.0,9.6,541,0,0,317.1 x 134.5,52.2,50318,7645.2,3.2,071_ir_levels.rst
080,brotli_encoder,39340,route,0.3,0.0,12.7,2749,0,0,458.3 x 596.4,75.9,76405,10062.1,16.2,080_top_first_signoff.rst
081,brotli_encoder,39340,route,-43.4,-1283.6,8.7,1791,0,0,458.3 x 596.4,75.9,80500,10243.3,10.3,081_top_route.rst
082,brotli_engine,42810,signoff,40.9,0.0,9.3,n/a,0,0,317.1 x 134.5,52.9,50549,7669.7,n/a,082_engine_signoff_landings.rst
083,brotli_encoder,39517,signoff,-32.2,-352.8,-50.5,n/a,0,0,458.3 x 596.4,76.0,80500,10243.3,10.3,083_top_signoff.rst
085,brotli_encoder,39517,eco,-9.1,-64.0,3.1,n/a,0,0,458.3 x 596.4,76.0,n/a,n/a,n/a,085_top_eco.rst
086,brotli_engine,42575,signoff,34.6,0.0,0.9,n/a,0,0,317.1 x 134.5,53.1,50942,7722.5,5.4,086_engine_length_codes.rst
087,brotli_engine,42575,signoff,36.5,0.0,-1.4,n/a,0,0,317.1 x 134.5,53.0,51338,7699.6,n/a,087_engine_hold_slew.rst
088,brotli_engine,42575,signoff,36.1,0.0,4.0,n/a,0,0,317.1 x 134.5,53.2,52776,7804.1,n/a,087_engine_hold_slew.rst
090,brotli_engine,42575,signoff,36.6,0.0,3.2,n/a,0,0,317.1 x 134.5,53.2,52792,7805.1,4.4,087_engine_hold_slew.rst
089,brotli_encoder,40045,signoff-partial,-1.1,n/a,18.9,n/a,0,0,458.3 x 596.4,76.0,n/a,n/a,n/a,091_top_signoff_eco.rst
091,brotli_encoder,40045,signoff,2.6,0.0,18.9,n/a,0,0,458.3 x 596.4,76.1,82243,10610.6,19.3,091_top_signoff_eco.rst
092,brotli_encoder,40045,signoff,2.6,0.0,18.9,n/a,0,0,458.3 x 596.4,76.1,82249,10610.6,19.3,091_top_signoff_eco.rst
093,brotli_engine,42575,signoff,36.6,0.0,3.2,n/a,0,0,317.1 x 134.5,53.2,52792,7805.1,n/a,093_clean_make_signoff.rst
094,brotli_encoder,39995,signoff,-6.2,-10.4,1.6,n/a,0,0,458.3 x 596.4,76.2,83316,10810.8,n/a,093_clean_make_signoff.rst
095,brotli_engine,42575,signoff,36.6,0.0,3.2,n/a,0,0,317.1 x 134.5,53.2,52792,7805.1,n/a,093_clean_make_signoff.rst
096,brotli_encoder,39995,signoff-partial,-2.4,n/a,n/a,n/a,0,0,458.3 x 596.4,n/a,n/a,n/a,n/a,093_clean_make_signoff.rst
097,brotli_encoder,39995,signoff,9.7,0.0,10.7,n/a,0,0,458.3 x 596.4,n/a,79792,10361.0,16.1,093_clean_make_signoff.rst
098,brotli_encoder,39995,signoff-partial,n/a,n/a,n/a,n/a,0,0,458.3 x 596.4,n/a,n/a,n/a,n/a,093_clean_make_signoff.rst
099,brotli_engine,42575,signoff,36.6,0.0,3.2,n/a,0,0,317.1 x 134.5,53.2,52792,7805.1,4.4,099_clean_signoff_pass.rst
100,brotli_encoder,39995,signoff,9.7,0.0,10.7,n/a,0,0,458.3 x 596.4,76.0,79792,10361.1,16.1,099_clean_signoff_pass.rst
101,brotli_engine,42575,place,18.6,0.0,24.7,14419,n/a,n/a,279.4 x 120.4,65.8,47705,7367.6,6.2,101_engine_floorplan_62.rst
102,brotli_engine,42575,route,23.3,0.0,9.5,1709,0,0,279.4 x 120.4,66.3,53562,7929.3,5.3,101_engine_floorplan_62.rst
103,brotli_encoder,39995,eco,21.6,0.0,18.7,n/a,0,0,415.1 x 540.3,76.2,76360,10012.3,13.5,101_engine_floorplan_62.rst
104,brotli_engine,42575,route,37.5,0.0,10.1,1215,0,0,279.4 x 120.4,n/a,53139,7861.2,5.3,101_engine_floorplan_62.rst
105,brotli_encoder,39995,eco,-21.3,n/a,15.6,n/a,0,0,415.1 x 540.3,n/a,n/a,n/a,n/a,101_engine_floorplan_62.rst
106,brotli_encoder,39995,route-failed,n/a,n/a,n/a,n/a,n/a,n/a,415.1 x 540.3,n/a,n/a,n/a,n/a,101_engine_floorplan_62.rst
107,brotli_encoder,39995,eco,21.6,0.0,18.7,n/a,0,0,415.1 x 540.3,76.2,n/a,n/a,n/a,101_engine_floorplan_62.rst
108,brotli_engine,42575,signoff,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,108_clean_signoff_62.rst
109,brotli_encoder,40023,signoff-fail,15.2,0.0,17.9,n/a,0,0,415.1 x 540.3,76.3,76418,n/a,n/a,108_clean_signoff_62.rst
110,brotli_engine,42575,signoff-release,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,108_clean_signoff_62.rst
111,brotli_encoder,40023,drc-lvs,n/a,n/a,n/a,n/a,n/a,0,415.1 x 540.3,n/a,n/a,n/a,n/a,108_clean_signoff_62.rst
112,brotli_engine,42575,signoff,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,112_release_1_0.rst
113,brotli_encoder,40023,signoff-killed,n/a,n/a,n/a,n/a,n/a,0,415.1 x 540.3,n/a,n/a,n/a,n/a,112_release_1_0.rst
114,brotli_encoder,40023,eco-trial,25.9,0.0,16.6,n/a,0,0,415.1 x 540.3,76.3,76697,10060.2,12.9,114_bank_clock_balance.rst
115,brotli_engine,42575,signoff,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,112_release_1_0.rst
116,brotli_encoder,40023,signoff-fail,16.1,0.0,17.0,n/a,0,0,415.1 x 540.3,76.3,76765,10065.4,n/a,112_release_1_0.rst
117,brotli_engine,42575,signoff-release,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,112_release_1_0.rst
118,brotli_encoder,40023,signoff,15.2,0.0,17.9,n/a,0,0,415.1 x 540.3,76.3,76418,n/a,n/a,112_release_1_0.rst
119,brotli_encoder,40023,signoff-release,15.2,0.0,17.9,n/a,0,0,415.1 x 540.3,76.3,76418,n/a,n/a,112_release_1_0.rst
120,brotli_encoder,40023,eco-trial,5.4,0.0,15.1,n/a,0,0,415.1 x 540.3,76.3,78158,10215.5,14.6,120_bank_gates_beside_banks.rst
121,brotli_encoder,40023,eco-trial,15.2,0.0,10.2,n/a,0,0,415.1 x 540.3,76.3,77409,10155.0,14.7,120_bank_gates_beside_banks.rst
122,brotli_encoder,40023,eco-trial,16.4,0.0,17.4,n/a,0,0,415.1 x 540.3,76.3,78404,10232.7,14.5,122_ingress_hold_branches.rst
123,brotli_engine,42575,signoff,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,122_ingress_hold_branches.rst
124,brotli_encoder,40023,signoff,12.0,0.0,17.3,n/a,0,0,415.1 x 540.3,76.3,78409,10233.1,14.5,122_ingress_hold_branches.rst
125,brotli_engine,42575,signoff-release,28.8,0.0,8.0,n/a,0,0,279.4 x 120.4,67.8,53562,7929.3,5.3,122_ingress_hold_branches.rst
126,brotli_encoder,40023,signoff-killed,n/a,n/a,n/a,n/a,n/a,n/a,415.1 x 540.3,n/a,n/a,n/a,n/a,122_ingress_hold_branches.rst
127,brotli_engine,42593,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,127_top_virus_window.rst
128,brotli_engine,42593,power-sustained,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,127_top_virus_window.rst
129,brotli_encoder,40043,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,127_top_virus_window.rst
130,brotli_encoder,40043,power,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,127_top_virus_window.rst
131,brotli_encoder,40043,power-sustained,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,127_top_virus_window.rst
132,brotli_encoder,40043,ir-fail,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,127_top_virus_window.rst
133,brotli_encoder,39987,eco-trial,2.2,0.0,12.3,3785,0,0,415.1 x 540.3,76.4,78938,10274.6,17.6,133_fixes_and_checks.rst
134,brotli_encoder,39987,eco-trial,5.9,0.0,11.9,3756,0,0,415.1 x 540.3,76.4,79296,10357.7,15.8,133_fixes_and_checks.rst
135,brotli_encoder,39930,eco-trial,-6.5,n/a,2.6,3993,0,0,415.1 x 540.3,76.3,77475,10073.4,15.7,133_fixes_and_checks.rst
136,brotli_encoder,39930,eco-trial,5.1,0.0,4.4,3186,0,0,415.1 x 540.3,76.3,78784,10242.0,14.8,133_fixes_and_checks.rst
137,brotli_encoder,39930,ir-trial,n/a,n/a,n/a,n/a,n/a,n/a,415.1 x 540.3,n/a,n/a,n/a,n/a,133_fixes_and_checks.rst
138,brotli_engine,42324,signoff,39.9,0.0,7.7,765,0,0,279.3 x 120.4,67.7,52997,7895.0,6.1,133_fixes_and_checks.rst
139,brotli_encoder,39910,signoff-open,5.9,0.0,16.3,3186,0,0,415.1 x 540.3,76.3,78790,10242.6,14.8,133_fixes_and_checks.rst
140,brotli_encoder,39910,ir-trial,1.9,0.0,12.8,n/a,0,0,415.1 x 540.3,n/a,n/a,n/a,n/a,133_fixes_and_checks.rst
