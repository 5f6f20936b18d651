run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
p01,31c8da0,resize (stopped),,,,1.13%,,
p02,31c8da0,detail_place,-5.283,-2124.74,-0.706,1.27%,,3645448
p03,5297e39,detail_place,-2.752,-513.27,-0.696,0.82%,,2914138
p03r,5297e39,place_repair_timing (trial),-0.681,-10.19,0.006,0.82%,,
p04,c7a5d6e,place_repair_timing,-0.659,-6.28,-0.003,0.71%,,3033262
c01,c7a5d6e,cts trial (delay cells on read register clocks),-0.228,,0.050,,,
c01,c7a5d6e,cts trial (read registers moved; delay cells),-0.911,,0.050,,,
f01,0faf2a6,place (setup repair; ideal clocks),-0.006,-0.01,-0.655,,,
f01,0faf2a6,cts (after repair),-0.014,-0.014,0.050,,,
f01,0faf2a6,grt (first; congestion),,,,125 edges,,
f01,0faf2a6,grt (after repair),0.001,0.000,0.006,0 edges,,
f01,0faf2a6,route (three antenna rounds),,,,,0,
f01,0faf2a6,sign-off func slow setup / fast hold (extracted),-2.274,-96.59,-0.015,0 edges,0 router,
f01,0faf2a6,sign-off shift slow (extracted),-10.502,,-1.428,,,
f02,7b92b8e,place (setup repair; ideal clocks),-0.006,-0.01,-0.655,,,
f02,7b92b8e,cts (after repair),-0.014,-0.014,0.050,,,
f02,7b92b8e,grt (after repair; first attempt),0.008,0.000,0.006,0 edges,,
f02,7b92b8e,route (two antenna rounds),,,,,0,3335322
f02,bab8346,eco before (extracted at sign-off's spread),-1.493,-99.221,-0.185,,,
f02,bab8346,eco after (repaired and rerouted; extracted),-0.827,-8.715,0.030,,0,
f02,bab8346,sign-off func slow setup / fast hold (extracted),-0.827,-8.715,0.057,,,
f02,bab8346,sign-off shift (extracted),14.590,,0.057,,,
f03,f3127e9,place (setup repair; ideal clocks; fitted layer RC),0.027,0.000,,,,
f03,f3127e9,cts (after repair),-0.245,-0.3,0.050,,,
f03,9a7e124,grt (after repair; first attempt),-0.144,-0.593,0.050,0 edges,,
f03,9a7e124,route (one antenna round),,,,,0,3362262
f03,756e528,eco before (extracted at sign-off's spread),-0.097,-0.459,-0.001,,,
f03,756e528,eco mid (after round 1; extracted),-0.026,-0.029,0.047,,0,
f03,3cb51de,eco after (after round 2; extracted),0.009,0.000,0.051,,0,
f03,d8b03b7,sign-off func slow setup / fast hold (extracted),0.009,0.000,0.042,0 edges,0,3362262
f03,d8b03b7,sign-off shift (extracted),1.427,,0.042,,,
t04,e1498a9,place (f03 synthesis; fitted RC restored before the repair),-0.058,-0.18,,,,
t04,e1498a9,grt (after repair),-0.070,-0.138,0.052,0 edges (5 extra iterations),,
f04,1966a65,place (setup repair; ideal clocks; placement check),-0.041,-0.05,,,,
f04,1966a65,cts (after repair),-0.256,-0.4,0.050,,,
f04,1966a65,grt (after repair),-0.122,-0.203,0.048,0 edges (7 extra iterations),,
f04,1966a65,route (three antenna rounds),,,,,0,
f04,1966a65,eco before (extracted; first attempt stopped with EST-0104),-0.197,-0.834,-0.027,,0,
f04,48ac248,eco mid (after round 1; extracted),0.051,0.000,0.028,,0,
f04,48ac248,eco after (after round 2; extracted),0.051,0.000,0.026,,0,
f04,48ac248,sign-off func slow setup / fast hold (extracted),0.051,0.000,0.023,0 edges,0,3366429
f04,48ac248,sign-off shift (extracted),0.407,,0.023,,,
e01,c7f8441,eco revision round 0 (f03 final; ECO constraints; sign-off parasitics),0.009,0.000,0.031,,,
e01,c7f8441,eco revision round 1 (sign-off slack; 100 slew pins over 0.8 ns),0.084,0.000,0.021,,,
t05,d58d6b8,grt (f04 tree database; long-wire repeaters with scan_mode free),-0.091,-0.371,0.048,0 edges (8 extra iterations),,
t06,d58d6b8,grt (f04 placed database; gate balancing and long-wire repeaters),-0.102,-0.158,0.016,0 edges (7 extra iterations),,
f05,d58d6b8,place (setup repair; ideal clocks; placement check),-0.041,-0.05,,,,
f05,d58d6b8,grt (after repair),-0.102,-0.158,0.016,0 edges (7 extra iterations),,
f05,d58d6b8,route (one antenna round),,,,,0,
f05,d58d6b8,eco before (extracted),-0.095,-0.095,0.006,,0,
f05,d58d6b8,eco mid = after (after round 1; extracted; clean),0.037,0.000,0.024,,0,
f05,30eaa5c,sign-off func slow setup / fast hold (extracted; SIGNOFF PASS),0.037,0.000,0.040,0 edges,0,3365443
f05,30eaa5c,sign-off shift (extracted),1.140,,0.040,,,
e02,d58d6b8,eco revision round 0 (f04 final; ECO constraints; sign-off parasitics; 413 nets over 0.8 ns),0.051,0.000,0.006,,,
e02,d58d6b8,eco revision round 1 (extracted; 30 nets over 0.8 ns),,0.000,,,,
e02,d58d6b8,eco revision round 2 (extracted; 4 nets over 0.8 ns; stopped in round 3),,0.000,,,,
e03,30eaa5c,eco revision round 0 (f05 final; ECO constraints; extracted; 461 nets over 0.8 ns),0.037,0.000,0.004,,,
e03,30eaa5c,eco revision round 1 (extracted; 6 nets over 0.8 ns),0.024,0.000,0.024,,,
e03,30eaa5c,eco revision round 2 (extracted; clean),0.024,0.000,0.029,,,
e03,f5bd8d2,sign-off func slow setup / fast hold at 60 ps (extracted; SIGNOFF PASS),0.024,0.000,0.020,0 edges,0,3375926
e03,f5bd8d2,sign-off shift (extracted),1.176,,0.020,,,
r01,6edac7b,base sign-off func slow setup / fast hold (make signoff from a clean clone; equal to f05; SIGNOFF PASS; release bars PASS),0.037,0.000,0.040,0 edges,0,3365443
r01,6edac7b,base sign-off shift (extracted),1.140,,0.040,,,
r01,6edac7b,ECO revision sign-off func slow setup / fast hold at 60 ps (make signoff; equal to e03; SIGNOFF PASS),0.024,0.000,0.020,0 edges,0,3375926
r01,6edac7b,ECO revision sign-off shift (extracted),1.176,,0.020,,,
e04,71bd62f,eco revision round 0 (f05 final; ECO constraints; extracted; 461 nets over 0.8 ns; 822 over 0.72 ns),0.037,0.000,0.023,,,
e04,71bd62f,eco revision round 1 (extracted; 28 nets over 0.72 ns; 5 hold endpoints under 0.03 ns),0.023,0.000,0.027,,,
e04,71bd62f,eco revision round 2 (extracted; 1 hold endpoint under 0.03 ns),0.014,0.000,0.028,,,
e04,71bd62f,eco revision round 3 (extracted; every margin kept),0.041,0.000,0.030,,,
e04,4c529ca,sign-off func slow setup / fast hold at 60 ps (extracted; SIGNOFF PASS; recorded),0.041,0.000,0.030,0 edges,0,3379867
e04,4c529ca,sign-off shift (extracted),1.080,,0.030,,,
b05,744f3fa,base ECO stage and finishing again with flow/eco_route.tcl (f05's build; extracted after the ECO; databases equal to f05's),0.037,0.000,0.024,,,
e05,744f3fa,eco revision again with flow/eco_route.tcl (round 3 extracted; three rounds; databases equal to e04's),0.041,0.000,0.030,,,
b05,3db4ad3,base sign-off again with the shared configuration on f05's final database (SIGNOFF PASS; record passes),0.037,0.000,0.040,0 edges,0,3365443
r02,314e079,base sign-off func slow setup / fast hold (bare make signoff from a clean clone; equal to f05; SIGNOFF PASS; release bars PASS),0.037,0.000,0.040,0 edges,0,3365443
r02,314e079,base sign-off shift (extracted),1.140,,0.040,,,
r02,314e079,ECO revision sign-off func slow setup / fast hold at 60 ps (make signoff; equal to e04; SIGNOFF PASS; release bars PASS),0.041,0.000,0.030,0 edges,0,3379867
r02,314e079,ECO revision sign-off shift (extracted),1.080,,0.030,,,
g01,e4e2191,base rebuilt on a new machine (make eco views eco-views from a clean clone; final.odb and final.v equal f05's),,,,,,
xb1,af036d0,base with the reset-count change: extracted by the flow (round 1; 4 cells added; clean on the change),,,,,,
xb1,af036d0,base with the reset-count change: sign-off func slow setup / fast hold (SIGNOFF PASS),0.037,0.000,0.040,0 edges,0,
xb1,af036d0,base with the reset-count change: sign-off shift (extracted),1.140,,0.040,,,
g01,e4e2191,ECO revision rebuilt on a new machine (final.odb and final.v equal e04's; views equal r02's but for dated GDS and SPEF),,,,,,
xe1,af036d0,ECO revision with the reset-count change: extracted by the flow (round 1; 4 cells added; clean everywhere),0.041,,0.030,,,
xe1,af036d0,ECO revision with the reset-count change: sign-off func slow setup / fast hold at 60 ps (SIGNOFF PASS),0.041,0.000,0.030,0 edges,0,
xe1,af036d0,ECO revision with the reset-count change: sign-off shift (extracted),1.080,,0.030,,,
r03,099bd8e,base with the reset-count change: sign-off func slow setup / fast hold (bare make signoff from a clean clone; equal to xb1; SIGNOFF PASS; release bars PASS),0.037,0.000,0.040,0 edges,0,3365479
r03,099bd8e,base with the reset-count change: sign-off shift (extracted),1.140,,0.040,,,
r03,099bd8e,ECO revision with the reset-count change: sign-off func slow setup / fast hold at 60 ps (make signoff; equal to xe1; SIGNOFF PASS; release bars PASS),0.041,0.000,0.030,0 edges,0,3379904
r03,099bd8e,ECO revision with the reset-count change: sign-off shift (extracted),1.080,,0.030,,,
q01,99879e4,tree on the ungated RTL: after the tree (placement estimate; power 118.8 mW after the tree),,,,,,
q02,6e8d550,gated RTL: global route (power 89.3 mW after the tree; stopped in detailed route),-0.071,,0.042,0.00%,,
q03,cb73728,gated RTL: global route,-0.080,-0.338,0.037,0.00%,,
q03,cb73728,gated RTL: sign-off func slow setup / fast hold (SIGNOFF FAIL on shift hold and removal; power 90.447 mW),0.133,0.000,0.049,0 edges,0,1903077
q03,cb73728,gated RTL: sign-off shift (extracted),1.569,,-0.071,,,
q05,24d2a7e,gated RTL: global route,-0.242,,0.046,0.00%,,
q05,24d2a7e,gated RTL: sign-off func slow setup / fast hold (SIGNOFF PASS at 171c0c0; power 90.486 mW),0.178,0.000,0.053,0 edges,0,1902491
q05,24d2a7e,gated RTL: sign-off shift (extracted),0.982,,0.053,,,
q05,b246505,ECO revision: sign-off func slow setup / fast hold (SIGNOFF PASS at 646c219; power 90.539 mW; 914 cells changed),0.186,0.000,0.027,0 edges,0,1914310
s01,938f939,repaired RTL: tree (stopped: pclk port registers +0.777 ns from release 1.1's),,,,,,
s02,46b9401,repaired RTL: placement (ideal clocks),-0.056,-0.22,,,,
s02,dc7fc46,repaired RTL: global route,-0.234,-0.591,0.050,0.00%,,
s02,dc7fc46,repaired RTL: detailed route,,,,,0,
s02,dc7fc46,repaired RTL: sign-off func slow setup / fast hold (SIGNOFF PASS; power 90.678 mW),0.132,,0.044,,0,1906085
s02,dc7fc46,ECO revision: sign-off func slow setup / shift fast hold (SIGNOFF PASS; power 90.742 mW; 951 cells changed),0.169,,0.022,,0,1918086
