run,stage,wns_ps,tns_ps,hold_ps,overflow,area_um2,cells,utilization_pct
1,detailed_place,-2215.4,-1192011.5,-6.9,0.0998,17318.5,137241,52.5
1,place_repair,-2171.2,-1046286.6,-6.9,0.0998,17337.1,137379,52.5
2,detailed_place,-2206.2,-1422623.8,-10.6,0.0993,16289.9,128202,53.6
2,place_repair,-2178.5,-1146947.3,-10.6,0.0993,16326.3,128448,53.7
4,place_repair,21.2,0.0,-5.8,,18674,99335,49.9
4,cts,-66.5,-2280.4,5.3,,,113392,
5,groute_repair,-27.8,-146.1,7.9,0,,114328,
6,place_repair,-41.7,-2215.3,-7.8,,,,
10,groute_repair,10.1,0.0,8.0,0,,115685,
10,detailed_route,-16.6,-38.2,0.6,0,,115685,
