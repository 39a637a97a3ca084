run,level,rtl_cells,stage,wns_ps,tns_ps,hold_ps,congested_gcells,overflow,drc,core_um,utilization_pct,cells,cell_area_um2,slvt_pct,record
001,brotli_engine,57451,place,23.2,0.0,25.2,n/a,n/a,n/a,326.3 x 134.5,58.8,65005,10990.9,5.3,001_engine_first_placement.rst
002,brotli_engine,57451,place,26.0,0.0,14.6,n/a,n/a,n/a,317.1 x 134.5,60.7,64347,10980.7,8.1,001_engine_first_placement.rst
003,brotli_engine,57664,place,33.2,0.0,22.3,n/a,n/a,n/a,317.1 x 134.5,60.6,64405,10938.0,5.7,002_engine_scan_chains.rst
004,brotli_engine,42285,place,30.9,0.0,23.5,2643,0,n/a,317.1 x 114.5,61.2,48996,7343.9,9.0,003_engine_band_depth.rst
005,brotli_engine,42285,place,39.0,0.0,25.6,1775,0,n/a,317.1 x 124.5,56.3,48291,7320.9,6.7,003_engine_band_depth.rst
006,brotli_engine,42285,place,33.6,0.0,23.0,113,0,n/a,317.1 x 134.5,52.0,48041,7290.0,4.7,003_engine_band_depth.rst
