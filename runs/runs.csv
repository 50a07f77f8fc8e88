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
route-12,ed2f758,dwe_lane,6_final,58.5,0.0,3.6,2,0,,
signoff-13,ed2f758,dwe_lane,signoff,63.2,0.0,3.7,,0,2331.8,
signoff-15,5170627,dwe_lane,signoff,102.2,0.0,2.7,,0,2151.5,54.5
signoff-16,5170627,dwe_peak,signoff,52.0,0.0,3.1,,0,2676.7,57.8
signoff-17,5170627,dwe_top,signoff,-3640.1,-6936.1,4.7,,36026,1188.1,85.1
route-18,1bf65f5,dwe_lane,6_final,88.5,0.0,6.8,11,0,2218.9,54.5
route-18,1bf65f5,dwe_peak,6_final,22.8,0.0,3.3,3413,0,2760.5,58.2
route-18,1bf65f5,dwe_top,6_final,-97.4,-10171.1,7.6,0,0,1249.7,85.1
signoff-19,1bf65f5,dwe_lane,signoff,93.0,0.0,8.5,,0,2161.4,54.5
signoff-20,1bf65f5,dwe_peak,signoff,38.0,0.0,2.6,,0,2707.6,58.2
signoff-21,1bf65f5,dwe_top,signoff,23.1,0.0,7.3,,0,1133.0,85.1
route-22,02b1c37,dwe_lane,6_final,88.5,0.0,6.8,11,0,2218.9,54.5
route-22,02b1c37,dwe_peak,6_final,22.8,0.0,6.3,3413,0,2760.6,58.2
route-22,9ae752c,dwe_top,6_final,-89.3,-10173.7,6.8,0,0,1258.4,85.1
signoff-23,02b1c37,dwe_lane,signoff,93.0,0.0,8.5,,0,2161.4,54.5
signoff-24,02b1c37,dwe_peak,signoff,35.1,0.0,5.3,,0,2707.7,58.2
signoff-25,9ae752c,dwe_top,signoff,22.3,0.0,6.6,,0,1141.7,85.1
route-26,fd9244a,dwe_lane,6_final,105.4,0.0,11.4,3,0,2236.9,54.7
route-26,fd9244a,dwe_peak,6_final,16.9,0.0,6.5,3839,0,2776.9,58.4
route-26,fd9244a,dwe_top,6_final,32.4,0.0,7.5,0,0,1258.3,85.1
signoff-27,fd9244a,dwe_lane,signoff,108.8,0.0,11.4,,0,2179.4,54.7
signoff-28,fd9244a,dwe_peak,signoff,27.9,0.0,5.5,,0,2724.0,58.4
signoff-29,fd9244a,dwe_top,signoff,27.6,0.0,7.3,,0,1141.7,85.1
signoff-30,1e034c5,dwe_lane,signoff,81.5,0.0,9.4,,0,2190.4,54.7
signoff-31,1e034c5,dwe_peak,signoff,-26.4,-32.5,5.9,,0,2905.5,61.0
signoff-32,1e034c5,dwe_top,signoff,43.3,0.0,4.8,,0,1170.8,85.1
spares-01,61e5b98,dwe_lane,signoff,81.5,0.0,9.4,,,2190.4,54.7
spares-02,61e5b98,dwe_lane,signoff,103.4,0.0,8.6,,0,2206.7,54.9
spares-03,bacdaea,dwe_lane,signoff,82.5,0.0,6.9,,0,2269.0,55.3
spares-04,bacdaea,dwe_peak,3_place,34.2,0.0,,7608,,,55
spares-05,bacdaea,dwe_top,3_place,79.7,0.0,,4,,,85
spares-06,bacdaea,dwe_peak,5_1_grt,,,,8534,,,
spares-07,61e5b98,dwe_peak,5_1_grt,,,,7934,,,
spares-08,bacdaea,dwe_lane,6_final,,,,,,,
spares-09,bacdaea,dwe_lane,6_final,,,,,,,
clock-01,df03a84,dwe_top,6_final,-5.2,-5.2,5.6,,0,1288.6,85.1
clock-02,df03a84,dwe_top,signoff,34.7,0.0,4.8,,0,1171.9,85.1
peakfp-01,61e5b98,dwe_peak,3_place,35.0,0.0,9.9,9097,,2477.0,55.0
peakfp-02,61e5b98,dwe_peak,5_1_grt,,,,7934,,,
peakfp-03,61e5b98,dwe_peak,5_1_grt,,,,31,,,
peakfp-04,61e5b98,dwe_peak,5_1_grt,,,,25,,,
peakfp-05,61e5b98,dwe_peak,6_final,57.0,0.0,11.6,6,0,2442.9,54.6
peakfp-06,61e5b98,dwe_peak,signoff,56.5,0.0,10.5,,0,2608.5,56.9
peakfp-07,61e5b98,dwe_peak,5_1_grt,,,,370,,,
peakfp-08,61e5b98,dwe_peak,5_1_grt,,,,547,,,
peakfp-09,61e5b98,dwe_peak,5_1_grt,,,,5171,,,
peakfp-10,61e5b98,dwe_peak,3_place,24.0,0.0,8.2,0,,2435.5,
peakfp-10,61e5b98,dwe_peak,5_1_grt,,,,0,,,
peakfp-11,61e5b98,dwe_peak,3_place,33.2,0.0,10.9,24,,,
peakfp-11,61e5b98,dwe_peak,5_1_grt,,,,1,,,
peakfp-12,a9260b5,dwe_peak,3_place,50.1,0.0,11.0,2,,2442.6,54.6
peakfp-13,a9260b5,dwe_peak,5_1_grt,,,,1,,,
peakfp-14,a9260b5,dwe_peak,5_1_grt,,,,1,,,
peakfp-15,a9260b5,dwe_peak,6_final,69.8,0.0,5.6,1,0,,
peakfp-16,a9260b5,dwe_peak,signoff,84.4,0.0,12.5,,0,2585.9,56.6
peakfp-17,a9260b5,dwe_peak,signoff,84.4,0.0,12.5,,0,2585.9,56.6
peakfp2-01,87ede24,dwe_peak,5_1_grt,,,,4,,,
peakfp2-02,87ede24,dwe_peak,5_1_grt,,,,1,,,
peakfp2-03,87ede24,dwe_peak,5_1_grt,,,,1,,,
peakfp2-04,87ede24,dwe_peak,5_1_grt,,,,2,,,
peakfp2-05,87ede24,dwe_peak,5_1_grt,,,,3,,,
peakfp2-06,87ede24,dwe_peak,5_1_grt,,,,,,,
peakfp2-07,93fce14,dwe_peak,5_1_grt,,,,0,,,
peakfp2-08,93fce14,dwe_peak,5_1_grt,,,,0,,,
peakfp2-09,93fce14,dwe_peak,6_final,58.3,0.0,11.5,0,0,,
peakfp2-10,93fce14,dwe_peak,signoff,52.7,0.0,11.3,,0,2609.9,
signoff-33,e8db814,dwe_lane,signoff,82.5,0.0,6.9,,0,2269.0,55.3
signoff-34,e8db814,dwe_peak,signoff,62.3,0.0,9.8,,0,2658.2,57.6
signoff-35,e8db814,dwe_top,signoff,87.8,0.0,7.7,,0,1201.4,85.2
signoff-36,ab1293d,dwe_lane,signoff,82.5,0.0,6.9,,0,2269.0,55.3
signoff-37,ab1293d,dwe_peak,signoff,52.7,0.0,11.3,0,0,2609.9,56.9
signoff-38,ab1293d,dwe_top,signoff,76.1,0.0,5.8,,0,1177.2,85.1
release-01,ab1293d,dwe_lane,signoff,82.5,0.0,6.9,,0,2269.0,55.3
release-02,ab1293d,dwe_peak,signoff,52.7,0.0,11.3,,0,2609.9,56.9
release-03,ab1293d,dwe_top,signoff,76.1,0.0,5.8,,0,1177.2,85.1
signoff-39,9427057,dwe_lane,signoff,82.5,0.0,6.9,,0,2269.0,55.3
signoff-40,9427057,dwe_peak,signoff,52.7,0.0,11.3,0,0,2609.9,56.9
signoff-41,9427057,dwe_top,signoff,73.7,0.0,5.6,,0,1237.6,85.2
release-04,9427057,dwe_lane,signoff,82.5,0.0,6.9,,0,2269.0,55.3
release-05,9427057,dwe_peak,signoff,52.7,0.0,11.3,,0,2609.9,56.9
release-06,9427057,dwe_top,signoff,73.7,0.0,5.6,,0,1237.6,85.2
signoff-42,c369016,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-43,c369016,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-44,c369016,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-07,c369016,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-08,c369016,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-09,c369016,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-45,d2dd86f,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-46,d2dd86f,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-47,d2dd86f,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-48,d2dd86f,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
release-10,d2dd86f,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-11,d2dd86f,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-12,d2dd86f,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-13,d2dd86f,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
g1100-01,1efb9a8,dwe_lane,3_place,59.6,0.0,7.7,2,,,53.0
g1100-02,1efb9a8,dwe_peak,3_place,38.3,0.0,7.2,0,,,55.0
g1100-03,1efb9a8,dwe_top,3_place,70.1,0.0,-15.9,2,,,85.0
g1100-04,1efb9a8,dwe_lane,signoff,88.4,0.0,6.9,,0,2036.0,
g1100-05,1efb9a8,dwe_peak,signoff,42.1,0.0,4.5,,0,2506.2,55.5
g1100-06,1efb9a8,dwe_lane,6_final,53.7,0.0,,,,,
g1100-07,1efb9a8,dwe_lane,6_final,41.4,0.0,,,,,
g1100-08,1efb9a8,dwe_lane,6_final,30.7,0.0,,,,,
g1100-09,1efb9a8,dwe_lane,6_final,57.1,0.0,,11,0,,
g1100-10,1efb9a8,dwe_lane,signoff,68.2,0.0,6.0,,0,2036.3,53.5
g1100-11,1efb9a8,dwe_top,signoff,73.5,0.0,6.0,,0,1025.6,84.9
signoff-49,27ec716,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-50,27ec716,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-51,27ec716,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-52,27ec716,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
signoff-53,27ec716,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
signoff-54,27ec716,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
signoff-55,27ec716,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
release-14,27ec716,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-15,27ec716,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-16,27ec716,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-17,27ec716,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
release-18,27ec716,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
release-19,27ec716,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
release-20,27ec716,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
m256-01,3d7fdae,dwe_lane,3_place,45.7,0.0,3.7,,,1895.1,
m256-02,3d7fdae,dwe_lane,5_1_grt,,,,0,,,
m256-03,3d7fdae,dwe_lane,5_1_grt,,,,0,,,
m256-04,3d7fdae,dwe_lane,signoff,85.5,0.0,8.3,,0,1930.2,52.7
m256-05,1ef39c0,dwe_lane,3_place,35.9,0.0,4.0,,,1893.0,
m256-06,1ef39c0,dwe_lane,5_1_grt,,,,0,,,
m256-07,1ef39c0,dwe_lane,5_1_grt,,,,0,,,
m256-08,1ef39c0,dwe_lane,signoff,45.0,0.0,7.1,,0,1929.0,52.7
m256-09,1ef39c0,dwe_top,3_place,126.1,0.0,-16.2,,,,
m256-10,1ef39c0,dwe_top,signoff,64.6,0.0,4.1,,0,1024.1,
m256-11,997b686,dwe_top,flat,45.0,0.0,4.1,,,,
signoff-56,711b65e,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-57,711b65e,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-58,711b65e,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-59,711b65e,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
signoff-60,711b65e,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
signoff-61,711b65e,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
signoff-62,711b65e,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
signoff-63,711b65e,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
signoff-64,711b65e,dwe_top_m256,signoff,64.6,0.0,4.1,,0,1024.1,84.9
release-21,711b65e,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-22,711b65e,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-23,711b65e,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-24,711b65e,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
release-25,711b65e,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
release-26,711b65e,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
release-27,711b65e,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
release-28,711b65e,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
release-29,711b65e,dwe_top_m256,signoff,64.6,0.0,4.1,,0,1024.1,84.9
wide-01,f2c3f77,dwe_lane,3_place,44.6,0.0,11.5,3399,,1928.1,
wide-02,f2c3f77,dwe_peak,3_place,28.3,0.0,10.6,7,,2435.6,
wide-03,f2c3f77,dwe_peak,5_1_grt,37.1,,,0,,,
wide-04,f2c3f77,dwe_lane,3_place,41.0,0.0,11.6,4206,,1932.4,
wide-05,f2c3f77,dwe_lane,3_place,70.7,0.0,11.3,6,,1926.4,
wide-06,f2c3f77,dwe_peak,3_place,69.7,0.0,10.9,2,,2432.4,
wide-07,f2c3f77,dwe_lane,5_1_grt,14.4,,,0,,,
wide-08,f2c3f77,dwe_peak,5_1_grt,41.3,,,0,,,
wide-09,f2c3f77,dwe_lane,5_1_grt,14.4,,,0,,,
wide-10,f2c3f77,dwe_peak,5_1_grt,41.3,,,0,,,
wide-11,f2c3f77,dwe_top,3_place,-294.1,-2745.7,-15.8,1,,908.7,
wide-12,f2c3f77,dwe_top,3_place,177.4,0.0,-6.0,1,,901.1,
wide-13,27ddfc7,dwe_lane,signoff,27.9,0.0,7.1,,0,1949.7,
wide-14,27ddfc7,dwe_peak,signoff,43.0,0.0,5.6,,0,2507.6,
wide-15,27ddfc7,dwe_top,signoff,14.7,0.0,3.4,,0,1000.2,
wide-16,27ddfc7,dwe_top,flat,-36.9,-393.0,4.0,,,,
wide-17,9265d19,dwe_top,flat,27.9,0.0,6.2,,,,
wide-18,1269904,dwe_lane,signoff,27.9,0.0,7.1,,0,1949.7,
wide-19,1269904,dwe_peak,signoff,43.0,0.0,5.6,,0,2507.6,
wide-20,1269904,dwe_top,signoff,20.0,0.0,4.3,,0,1000.9,
wide-21,1269904,dwe_top,flat,27.9,0.0,4.3,,,,
signoff-65,1269904,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-66,1269904,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-67,1269904,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-68,1269904,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
signoff-69,1269904,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
signoff-70,1269904,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
signoff-71,1269904,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
signoff-72,1269904,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
signoff-73,1269904,dwe_top_m256,signoff,64.6,0.0,4.1,,0,1024.1,84.9
signoff-74,1269904,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
signoff-75,1269904,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
signoff-76,1269904,dwe_top_wide,signoff,20.0,0.0,4.3,,0,1000.9,85.4
release-30,1269904,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-31,1269904,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-32,1269904,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-33,1269904,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
release-34,1269904,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
release-35,1269904,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
release-36,1269904,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
release-37,1269904,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
release-38,1269904,dwe_top_m256,signoff,64.6,0.0,4.1,,0,1024.1,84.9
release-39,1269904,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
release-40,1269904,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
release-41,1269904,dwe_top_wide,signoff,20.0,0.0,4.3,,0,1000.9,85.4
signoff-77,c18646c,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-78,c18646c,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-79,c18646c,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-80,c18646c,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
signoff-81,c18646c,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
signoff-82,c18646c,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
signoff-83,c18646c,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
signoff-84,c18646c,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
signoff-85,c18646c,dwe_top_m256,signoff,64.6,0.0,4.1,,0,1024.1,84.9
signoff-86,c18646c,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
signoff-87,c18646c,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
signoff-88,c18646c,dwe_top_wide,signoff,20.0,0.0,4.3,,0,1000.9,85.4
release-42,c18646c,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-43,c18646c,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-44,c18646c,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-45,c18646c,dwe_top_revb,signoff,72.2,0.0,5.4,,0,1027.5,84.9
release-46,c18646c,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
release-47,c18646c,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
release-48,c18646c,dwe_top_1100,signoff,73.5,0.0,6.0,,0,1025.6,85.0
release-49,c18646c,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
release-50,c18646c,dwe_top_m256,signoff,64.6,0.0,4.1,,0,1024.1,84.9
release-51,c18646c,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
release-52,c18646c,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
release-53,c18646c,dwe_top_wide,signoff,20.0,0.0,4.3,,0,1000.9,85.4
signoff-89,a113e84,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-90,a113e84,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-91,a113e84,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-92,a113e84,dwe_top_revb,signoff,32.8,0.0,5.4,,0,1027.5,84.9
signoff-93,a113e84,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
signoff-94,a113e84,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
signoff-95,a113e84,dwe_top_1100,signoff,90.1,0.0,4.5,,0,1050.2,85.0
signoff-96,a113e84,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
signoff-97,a113e84,dwe_top_m256,signoff,66.0,0.0,4.3,,0,1038.6,84.9
signoff-98,a113e84,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
signoff-99,a113e84,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
signoff-100,a113e84,dwe_top_wide,signoff,33.0,0.0,5.5,,0,1011.3,85.4
release-54,a113e84,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
release-55,a113e84,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
release-56,a113e84,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
release-57,a113e84,dwe_top_revb,signoff,32.8,0.0,5.4,,0,1027.5,84.9
release-58,a113e84,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
release-59,a113e84,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
release-60,a113e84,dwe_top_1100,signoff,90.1,0.0,4.5,,0,1050.2,85.0
release-61,a113e84,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
release-62,a113e84,dwe_top_m256,signoff,66.0,0.0,4.3,,0,1038.6,84.9
release-63,a113e84,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
release-64,a113e84,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
release-65,a113e84,dwe_top_wide,signoff,33.0,0.0,5.5,,0,1011.3,85.4
signoff-101,418ffbd,dwe_lane,signoff,52.8,0.0,6.3,,0,2006.7,53.5
signoff-102,418ffbd,dwe_peak,signoff,77.6,0.0,6.0,,0,2560.3,56.2
signoff-103,418ffbd,dwe_top,signoff,72.3,0.0,5.2,,0,1027.5,84.9
signoff-104,418ffbd,dwe_top_revb,signoff,32.8,0.0,5.4,,0,1027.5,84.9
signoff-105,418ffbd,dwe_lane_1100,signoff,68.2,0.0,6.0,,0,2036.3,53.5
signoff-106,418ffbd,dwe_peak_1100,signoff,42.1,0.0,4.5,,0,2506.2,55.5
signoff-107,418ffbd,dwe_top_1100,signoff,90.1,0.0,4.5,,0,1050.2,85.0
signoff-108,418ffbd,dwe_lane_m256,signoff,45.0,0.0,7.1,,0,1929.0,52.7
signoff-109,418ffbd,dwe_top_m256,signoff,66.0,0.0,4.3,,0,1038.6,84.9
signoff-110,418ffbd,dwe_lane_wide,signoff,27.9,0.0,7.1,,0,1949.7,53.0
signoff-111,418ffbd,dwe_peak_wide,signoff,43.0,0.0,5.6,,0,2507.6,55.1
signoff-112,418ffbd,dwe_top_wide,signoff,33.0,0.0,5.5,,0,1011.3,85.4
