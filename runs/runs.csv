run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct
place-01,72ebacd,dwe_lane,3_place,37.9,0.0,8.5,1166,,1911.5,52.8
place-02,cb7c294,dwe_peak,3_place,44.1,0.0,7.8,109,,2429.4,54.3
place-03,cb7c294,dwe_peak,3_place,26.4,0.0,8.6,2369,,,54
route-04,cb7c294,dwe_peak,5_route,,,,,2,,
route-05,cb7c294,dwe_lane,5_route,,,,,1,,
place-06,98a9e33,dwe_lane,5_route,44.3,0.0,6.9,4,0,1909.9,52.8
place-07,98a9e33,dwe_peak,5_route,43.0,0.0,11.6,3609,0,2415.3,54.1
place-08,db8771d,dwe_top,3_place,-34.0,-380.4,15.9,1,,838.3,
place-09,12e4e4d,dwe_top,3_place,23.6,0.0,14.9,1,,818.9,6.9
check-10,12e4e4d,dwe_lane,3_place,,,,,,,
place-11,2b66abd,dwe_top,3_place,83.7,0.0,15.3,7,,818.6,6.9
