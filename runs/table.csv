run,level,stage,setup_wns_ps,setup_tns_ps,functional_wns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,record
pf-1 no fanout limit,srq_pf,gpl,-989.5,-1615348,,-9.9,,,24649,3525.4,srq_pf_place.rst
pf-2 fanout limit 24,srq_pf,gpl,-435.9,-248355,,-10.2,,,25323,3474.3,srq_pf_place.rst
pf-2 fanout limit 24,srq_pf,place,-262.9,-152773,,7.2,,,26566,3583.8,srq_pf_place.rst
pf-3 RTL of 16:50 soft blockages,srq_pf,place,-72.1,-698,,8.0,,,26799,3599.6,srq_pf_place.rst
pf-4 partial blockages,srq_pf,place,failed DPL-0036,,,,,,,,srq_pf_place.rst
pf-5 partial then soft,srq_pf,place,-78.1,-873,,7.3,,,26716,3579.9,srq_pf_place.rst
pf-6 pins after gpl and chains,srq_pf,place,-57.6,-1128,,10.0,,,26901,3621.7,srq_pf_place.rst
pf-7 final RTL,srq_pf,place,-54.5,-1411,-54.5,9.6,,,26816,3613.3,srq_pf_place.rst
pf-8 port registers at pins,srq_pf,gpl,-295.2,-272412,,-8.4,0.100,,25389,3476.6,srq_pf_place.rst
pf-8 port registers at pins,srq_pf,place,-175.5,-22868,-52.5,9.3,,,26756,3608.5,srq_pf_place.rst
top-1 async inputs unconstrained,srq_top,floorplan,failed check_setup,,,,,,,,ci_checks.rst
top-2 M8 pitch 10.8,srq_top,pdn,failed PDN-0179,,,,,,,,srq_top_place.rst
top-3 no supply pins,srq_top,pdn,failed PSM-0025,,,,,,,,srq_top_place.rst
top-4 first complete,srq_top,gpl,-497.5,-812350,,11.2,,,58077,7540.7,srq_top_place.rst
top-4 first complete,srq_top,place,-168.5,-112444,,19.7,,,59264,7663.9,srq_top_place.rst
top-5 final RTL port registers,srq_top,gpl,-251.6,-206009,,-0.1,0.099,,59128,7646.6,srq_top_place.rst
top-5 final RTL port registers,srq_top,place,-119.4,-916,-73.6,17.3,,,60252,7749.5,srq_top_place.rst
pf-9 lvt clock buffers,srq_pf,cts,stopped in hold repair,,,-104.8,,,,,srq_pf_route.rst
pf-10 slvt tree clusters 12,srq_pf,cts,-25.3,-134.3,-25.3,-31.3,,,32861,4200.1,srq_pf_route.rst
pf-10 slvt tree clusters 12,srq_pf,grt,-63.0,-1683.6,-63.0,-0.5,0,,34591,4328.2,srq_pf_route.rst
pf-11 later rtl port registers early,srq_pf,cts,-18.8,-69.5,-18.8,-145.6,,,36251,4472.8,srq_pf_route.rst
pf-12 tree not obstruction aware,srq_pf,cts,-9.3,-69.0,-9.3,-100.2,,,34974,4379.5,srq_pf_route.rst
pf-16 srq_count 48 rtl of 0dc8f6a,srq_pf,place,-14.5,-111,-14.5,9.2,,,26306,3609.4,srq48_place.rst
top-9 srq_count 48 rtl of 0dc8f6a,srq_top,gpl,-354.0,-162131,-200.1,8.3,,,44996,5845.3,srq48_place.rst
top-9 srq_count 48 rtl of 0dc8f6a,srq_top,place,-88.8,-1312,-29.6,24.5,,,46148,5954.9,srq48_place.rst
pf-13 grt after tree not obstruction aware,srq_pf,grt,failed GRT-0116,,,,16,,33500,4245.7,srq_pf_route.rst
pf-14 reserve 15% on M4 to M7,srq_pf,grt,-43.2,-444.8,-43.2,-0.6,0,,33995,4282.2,srq_pf_route.rst
pf-14 reserve 15% on M4 to M7,srq_pf,route,failed DPL-0050 after routing,,,,0,2,,,srq_pf_route.rst
pf-15 map stacks apart,srq_pf,cts,-15.2,-62.0,-15.2,7.1,,,34087,4289.6,srq_pf_route.rst
pf-15 map stacks apart,srq_pf,grt,-53.0,-1336.4,-53.0,-2.8,0,,35253,4376.7,srq_pf_route.rst
pf-15 map stacks apart,srq_pf,final,-57.2,-1584.0,-57.2,-1.5,0,0,35253,4376.7,srq_pf_route.rst
top-6 trial gate unbuffered,srq_top,cts,stopped in clock balance,,,,,,,,srq_top_route.rst
top-7 trial branch shared,srq_top,cts,stopped in clock balance,,,,,,,,srq_top_route.rst
top-8 trial balanced,srq_top,place,-185.4,-25337.6,-125.7,25.4,,,46178,6004.5,srq_top_route.rst
top-8 trial balanced,srq_top,cts,-253.0,-253.0,-253.0,3.6,,,51071,6521.9,srq_top_route.rst
pf-17 routed from pf-16,srq_pf,grt,-32.4,-195.0,-32.4,-12.8,0,,34213,4300.1,first_full_pass.rst
pf-17 routed from pf-16,srq_pf,final,-8.6,-67.4,-8.6,-12.4,0,0,34604,4336.3,first_full_pass.rst
pf-18 ram clock buffers and eco,srq_pf,cts,9.0,0.0,9.0,-11.7,,,33071,4222.3,first_full_pass.rst
pf-18 ram clock buffers and eco,srq_pf,grt,-6.3,-18.7,-6.3,-6.2,0,,34280,4312.7,first_full_pass.rst
pf-18 ram clock buffers and eco,srq_pf,eco,-1.0,-1.3,-1.0,-10.7,0,0,34280,4312.7,first_full_pass.rst
pf-18 ram clock buffers and eco,srq_pf,final,-12.7,-161.1,-12.7,-2.8,0,0,34604,4336.3,first_full_pass.rst
top-10 trial gate by the placer,srq_top,cts,-103.4,-103.4,-103.4,-2.6,,,48722,6295.0,first_full_pass.rst
top-10 trial gate by the placer,srq_top,grt,stopped with overflow,,,,11591 cells over the partition,,,,first_full_pass.rst
top-11 channels at quarter density,srq_top,cts,-46.3,-69.4,-46.3,-1.6,,,47811,6190.9,first_full_pass.rst
top-11 channels at quarter density,srq_top,grt,stopped with overflow,,,,about 28000 cells,,,,first_full_pass.rst
pf-19 rtl of c0c25b4,srq_pf,place,-176.1,-23654.3,-3.8,9.2,,,26816,3662.9,first_full_pass.rst
pf-19 rtl of c0c25b4,srq_pf,cts,-7.9,-19.9,-7.9,7.2,,,33840,4290.0,first_full_pass.rst
pf-19 rtl of c0c25b4,srq_pf,grt,-9.2,-33.3,-9.2,3.6,0,,34617,4347.3,first_full_pass.rst
pf-19 rtl of c0c25b4,srq_pf,eco,7.0,0.0,7.0,-0.8,0,0,34617,4347.3,first_full_pass.rst
pf-19 rtl of c0c25b4,srq_pf,final,6.4,0.0,6.4,-0.7,0,0,34729,,first_full_pass.rst
top-12 rtl of c0c25b4 unpadded,srq_top,place,-69.0,-69.2,48.9,25.2,,,43299,5661.1,first_full_pass.rst
top-12 rtl of c0c25b4 unpadded,srq_top,cts,5.2,0.0,5.2,4.0,,,45571,5977.6,first_full_pass.rst
top-12 rtl of c0c25b4 unpadded,srq_top,grt,-193.8,-2510.3,-193.8,-33.4,30808,,48301,6232.8,first_full_pass.rst
top-12 rtl of c0c25b4 unpadded,srq_top,final,-410.9,-14579.8,-410.9,-23.9,30808,186484,48301,6232.8,first_full_pass.rst
pf-20 buffers removed and hold margin 15,srq_pf,place,-7.8,-418.1,0.1,9.0,,,26495,3618.0,second_pass.rst
pf-20 buffers removed and hold margin 15,srq_pf,cts,4.6,0.0,4.6,10.4,,,36253,4443.3,second_pass.rst
pf-20 buffers removed and hold margin 15,srq_pf,grt,-31.2,-458.0,-31.2,-7.5,0,,36704,4476.7,second_pass.rst
pf-20 buffers removed and hold margin 15,srq_pf,eco,-17.6,-85.3,-17.6,-8.4,0,0,36704,4476.7,second_pass.rst
pf-20 buffers removed and hold margin 15,srq_pf,final,-30.6,-269.6,-30.6,-3.7,0,0,,,second_pass.rst
pf-21 4 um lower,srq_pf,place,-9.3,-361.6,-0.4,9.1,,,26660,3662.8,second_pass.rst
pf-21 4 um lower,srq_pf,cts,-10.9,-11.5,-10.9,8.1,,,33571,4284.0,second_pass.rst
pf-21 4 um lower,srq_pf,grt,-31.1,-55.5,-31.1,-3.7,0,,34439,4348.6,second_pass.rst
pf-21 4 um lower,srq_pf,eco,-11.4,-12.1,-11.4,-0.2,0,0,34439,4348.6,second_pass.rst
pf-21 4 um lower,srq_pf,final,-16.3,-92.1,-16.3,-18.8,0,0,,,second_pass.rst
top-13 trial A buffers removed,srq_top,place,-63.9,-93.8,68.1,25.2,,,42708,5600.8,second_pass.rst
top-13 trial A buffers removed,srq_top,cts,10.8,0.0,10.8,2.2,,,45314,5943.6,second_pass.rst
top-13 trial A buffers removed,srq_top,grt,,,,,2202,,,,second_pass.rst
top-13 trial B west column and less reserve,srq_top,place,-44.0,-75.1,43.6,31.4,,,42115,5545.2,second_pass.rst
top-13 trial B west column and less reserve,srq_top,cts,16.1,0.0,16.1,-1.6,,,44843,5896.7,second_pass.rst
top-13 trial B west column and less reserve,srq_top,grt,,,,,1861,,,,second_pass.rst
top-13 trial C registers held by SRQ,srq_top,place,,,,,80915,,,,second_pass.rst
top-14 partition pf-21,srq_top,place,-278.4,-280.1,91.3,20.3,,,42046,5534.6,second_pass.rst
top-14 partition pf-21,srq_top,cts,48.0,0.0,48.0,2.2,,,44395,5851.6,second_pass.rst
top-14 partition pf-21,srq_top,grt,-95.2,-505.2,-95.2,-114.8,177,,46304,6007.7,second_pass.rst
top-15 clock nets on M4 to M7,srq_top,cts,48.0,0.0,48.0,2.2,,,44395,5851.6,second_pass.rst
top-15 clock nets on M4 to M7,srq_top,grt,-165.4,-2981.1,-165.4,-115.8,473,,45818,5973.2,second_pass.rst
top-16 tree builder's leaves kept,srq_top,cts,48.0,0.0,48.0,-0.2,,,43981,5817.5,second_pass.rst
top-16 tree builder's leaves kept,srq_top,grt,-142.1,-4178.5,-142.1,-93.2,436,,45370,5936.0,second_pass.rst
top-16 tree builder's leaves kept,srq_top,route,,,,,436,94289,45370,5936.0,second_pass.rst
top-17 route ends after two iterations,srq_top,grt,-390.4,-11890.1,-390.4,-126.4,,,45367,5936.0,second_pass.rst
top-18 routed on with two iterations,srq_top,grt,-390.4,-11890.1,-390.4,-126.4,444,,45367,5936.0,second_pass.rst
top-18 routed on with two iterations,srq_top,final,-459.8,-23523.5,-459.8,-90.3,444,90327,45367,5936.0,second_pass.rst
top-19 trial index file in groups,srq_top,gpl,-347.6,-121334.2,-9.9,20.1,,,41515,5525.3,third_pass.rst
top-19 trial index file in groups,srq_top,cts,6.9,0.0,6.9,4.1,,,44147,5855.3,third_pass.rst
top-19 trial index file in groups,srq_top,grt,-23.2,-89.3,-23.2,2.9,0,,44302,5866.7,third_pass.rst
top-19 trial index file in groups,srq_top,route,,,,,0,0,44302,5866.7,third_pass.rst
pf-22 refill ports east and second ECO round,srq_pf,cts,-13.5,-14.1,-13.5,8.3,,,33116,4250.5,third_pass.rst
pf-22 refill ports east and second ECO round,srq_pf,grt,-14.5,-14.5,-14.5,-6.1,0,,33674,4292.4,third_pass.rst
pf-22 refill ports east and second ECO round,srq_pf,final,10.8,0.0,10.8,2.1,0,0,34115,4325.0,third_pass.rst
top-20 index file in groups,srq_top,gpl,-241.2,-68264.7,-56.9,20.1,,,41592,5533.4,third_pass.rst
top-20 index file in groups,srq_top,cts,2.9,0.0,2.9,3.9,,,44366,5873.8,third_pass.rst
top-20 index file in groups,srq_top,grt,-12.2,-37.9,-12.2,-3.2,0,,44438,5879.5,third_pass.rst
top-20 index file in groups,srq_top,final,19.5,0.0,19.5,5.0,0,0,44438,5879.5,third_pass.rst
pf-23 designed clock tree,srq_pf,place,-88.6,-5349.6,-1.1,9.2,,,28371,3915.3,fourth_pass.rst
pf-23 designed clock tree,srq_pf,cts,0.1,0.0,0.1,10.0,,,32228,4282.1,fourth_pass.rst
pf-23 designed clock tree,srq_pf,grt,-7.5,-68.9,-7.5,2.8,0,,33144,4384.3,fourth_pass.rst
pf-23 designed clock tree,srq_pf,final,-51.3,-978.7,-51.3,4.5,0,60,,,fourth_pass.rst
pf-23 ECO trial on guides,srq_pf,final,-42.4,-959.7,-42.4,8.4,0,0,,,fifth_pass.rst
pf-23 ECO trial on guides without length repeaters in round 2,srq_pf,final,7.0,0.0,7.0,8.2,0,0,,,fifth_pass.rst
release attempt 590b6e1 at 15% reserve,srq_pf,grt,,,,,58,,,,fifth_pass.rst
top-21 placement trial without the rows in the halo,srq_top,place,-62.3,-62.6,2.9,38.7,,,43514,5748.4,fifth_pass.rst
release 7f68cfb,srq_pf,place,-20.2,-1348.7,-0.2,9.2,,,28181,3904.4,release_1_0.rst
release 7f68cfb,srq_pf,cts,2.8,0.0,2.8,10.0,,,31891,4264.1,release_1_0.rst
release 7f68cfb,srq_pf,grt,-3.7,-7.2,-3.7,3.6,0,,32501,4326.9,release_1_0.rst
release 7f68cfb,srq_pf,final,-32.3,-1104.7,-32.3,-9.3,0,0,,,release_1_0.rst
release 7f68cfb,srq_top,place,-36.6,-48.8,-0.4,30.6,,,43579,5743.1,release_1_0.rst
release 7f68cfb,srq_top,cts,0.5,0.0,0.5,5.0,,,44406,5898.0,release_1_0.rst
release 7f68cfb,srq_top,grt,-10.0,-15.1,-10.0,-3.8,0,,44617,5927.4,release_1_0.rst
release 7f68cfb,srq_top,final,16.0,0.0,16.0,5.0,0,0,,,release_1_0.rst
pf-24 trial AXI pins spread 10% reserve,srq_pf,grt,-27.5,-329.2,-27.5,-5.2,0,,33060,4386.2,sixth_pass.rst
pf-24 AXI pins spread,srq_pf,place,-13.8,-280.4,-13.8,9.1,,,28562,3945.0,sixth_pass.rst
pf-24 AXI pins spread,srq_pf,cts,0.1,0.0,0.1,10.0,,,32363,4315.6,sixth_pass.rst
pf-24 AXI pins spread,srq_pf,grt,-13.1,-305.7,-13.1,5.3,0,,33210,4413.3,sixth_pass.rst
pf-24 AXI pins spread,srq_pf,route,-27.1,-292.3,-27.1,-2.0,0,0,33210,4413.3,sixth_pass.rst
pf-24 AXI pins spread,srq_pf,final,5.9,0.0,5.9,7.3,0,0,,,sixth_pass.rst
top-22 clock offset and two trunk repeaters,srq_top,place,-46.8,-518.0,2.0,8.3,,,43752,5762.0,sixth_pass.rst
top-22 clock offset and two trunk repeaters,srq_top,cts,0.2,0.0,0.2,5.0,,,44637,5922.3,sixth_pass.rst
top-22 clock offset and two trunk repeaters,srq_top,grt,-26.6,-194.7,-26.6,-1.3,0,,44835,5947.6,sixth_pass.rst
top-22 clock offset and two trunk repeaters,srq_top,route,-41.0,-596.7,-41.0,-4.2,0,0,44835,5947.6,sixth_pass.rst
top-22 clock offset and two trunk repeaters,srq_top,final,3.1,0.0,3.1,5.0,0,0,,,sixth_pass.rst
top-23 ring inputs' hold margin,srq_top,cts,0.2,0.0,0.2,5.0,,,44647,5923.0,sixth_pass.rst
top-23 ring inputs' hold margin,srq_top,grt,-24.7,-130.5,-24.7,-1.3,0,,44841,5947.6,sixth_pass.rst
top-23 ring inputs' hold margin,srq_top,route,-55.5,-871.6,-55.5,-4.1,0,0,44841,5947.6,sixth_pass.rst
top-23 ring inputs' hold margin,srq_top,final,3.3,0.0,3.3,5.0,0,0,,,sixth_pass.rst
release 1.1 2185ff9,both,final,5.3,0.0,5.3,5.1,0,0,,,release_1_1.rst
clean d0b085d,srq_pf,place,-13.8,-280.4,-13.8,9.1,,,28562,3945.0,stage_repeat.rst
clean d0b085d,srq_pf,cts,0.1,0.0,0.1,10.0,,,32363,4315.6,stage_repeat.rst
clean d0b085d,srq_pf,grt,-13.1,-305.7,-13.1,5.3,0,,33210,4413.3,stage_repeat.rst
clean d0b085d,srq_pf,route,-27.1,-292.3,-27.1,-2.0,0,0,33210,4413.3,stage_repeat.rst
clean d0b085d,srq_pf,final,5.9,0.0,5.9,7.3,0,0,,,stage_repeat.rst
pf-25 tree to its plan,srq_pf,cts,0.3,0.0,0.3,10.0,,,32351,4306.2,clock_tree_1_2.rst
pf-25 tree to its plan,srq_pf,grt_unrepaired,-52.8,-1715.2,-52.8,-2.7,0,,32351,4306.2,clock_tree_1_2.rst
pf-25 tree to its plan,srq_pf,grt,-14.1,-25.9,-14.1,2.4,0,,33171,4396.3,clock_tree_1_2.rst
pf-25 tree to its plan,srq_pf,route,-22.1,-423.7,-22.1,-10.0,0,0,33171,4396.3,clock_tree_1_2.rst
pf-25 tree to its plan,srq_pf,final,-0.1,-0.1,-0.1,5.6,0,0,,,clock_tree_1_2.rst
top-26 on pf-25 views,srq_top,cts,1.2,0.0,1.2,5.1,,,44980,5958.6,clock_tree_1_2.rst
top-26 on pf-25 views,srq_top,grt,-6.5,-47.6,-6.5,2.8,0,,45168,5983.0,clock_tree_1_2.rst
release 1.2 build a2cb254,srq_pf,cts,2.5,0.0,2.5,10.0,,,32568,4322.3,release_1_2_build.rst
release 1.2 build a2cb254,srq_pf,grt,-30.2,-350.5,-30.2,-3.5,0,,33289,4403.4,release_1_2_build.rst
release 1.2 build a2cb254,srq_pf,route,-32.1,-390.6,-32.1,-0.6,0,0,33289,4403.4,release_1_2_build.rst
release 1.2 build a2cb254,srq_pf,final,-9.7,-9.7,-9.7,5.1,0,0,,,release_1_2_build.rst
eco trial 076629d on release 1.2 build,srq_pf,final,-4.5,-4.5,-4.5,6.4,0,0,,,release_1_2_build.rst
release 1.2 build a2cb254,srq_top,cts,0.7,0.0,0.7,5.0,,,45148,5971.1,release_1_2_build.rst
release 1.2 build a2cb254,srq_top,grt,-8.0,-19.8,-8.0,1.7,0,,45354,5997.1,release_1_2_build.rst
arm repeater trial,srq_pf,cts,0.7,0.0,0.7,10.0,,,32900,4352.2,clock_tree_1_2.rst
arm repeater trial,srq_pf,grt,-33.2,-741.7,-33.2,3.5,0,,33612,4437.3,clock_tree_1_2.rst
release 1.2 build a2cb254,srq_top,route,-75.7,-1385.9,-75.7,1.0,0,0,45354,5997.1,release_1_2_build.rst
release run 1 7b0a9b6,srq_pf,cts,2.5,0.0,2.5,10.0,,,,,release_1_2_attempt.rst
release run 1 7b0a9b6,srq_pf,grt,-15.6,-204.5,-15.6,-3.3,0,,,,release_1_2_attempt.rst
release run 1 7b0a9b6,srq_pf,route,-9.0,-122.3,-9.0,-0.1,0,0,,,release_1_2_attempt.rst
release run 1 7b0a9b6,srq_pf,final,7.0,0.0,7.0,8.1,0,0,,,release_1_2_attempt.rst
release run 1 7b0a9b6,srq_top,cts,0.7,0.0,0.7,5.0,,,,,release_1_2_attempt.rst
release run 2 bdee876 (stopped),srq_pf,cts,2.5,0.0,2.5,10.0,,,32568,4322.3,release_1_2_attempt.rst
release run 2 bdee876 (stopped),srq_pf,grt,-30.2,-350.5,-30.2,-3.5,0,,33289,4403.4,release_1_2_attempt.rst
release run 2 bdee876 (stopped),srq_pf,route,-32.1,-390.6,-32.1,-0.6,0,0,33289,4403.4,release_1_2_attempt.rst
release run 3 dc53eb2,srq_pf,cts,2.5,0.0,2.5,10.0,,,32568,4322.3,release_1_2_attempt.rst
release run 3 dc53eb2,srq_pf,grt,1.3,0.0,1.3,3.1,0,,33069,4388.7,release_1_2_attempt.rst
release run 3 dc53eb2,srq_pf,route,-25.6,-121.7,-25.6,-13.4,0,0,33069,4388.7,release_1_2_attempt.rst
release run 3 dc53eb2,srq_pf,final,8.3,0.0,8.3,5.6,0,0,,,release_1_2_attempt.rst
release run 3 dc53eb2,srq_top,cts,0.2,0.0,0.2,5.0,,,45082,5964.9,release_1_2_attempt.rst
release run 3 dc53eb2,srq_top,grt,-0.0,-0.0,-0.0,5.1,0,,45328,6000.4,release_1_2_attempt.rst
release run 3 dc53eb2,srq_top,route,-28.2,-76.6,-28.2,-1.1,0,0,45328,6000.4,release_1_2_attempt.rst
release run 3 dc53eb2,srq_top,final,7.6,0.0,7.6,5.0,0,0,,,release_1_2_attempt.rst
release run 4 7ef20f6,srq_pf,cts,2.9,0.0,2.9,7.7,,,32568,4322.3,release_1_2_attempt.rst
release run 4 7ef20f6,srq_pf,grt,-15.5,-135.4,-15.5,8.6,,,33149,4393.4,release_1_2_attempt.rst
release run 5 6aece10,srq_pf,cts,2.9,0.0,2.9,7.7,,,32568,4322.3,release_1_2_attempt.rst
release run 5 6aece10,srq_pf,grt,-15.5,-135.4,-15.5,8.6,,,33149,4393.4,release_1_2_attempt.rst
release run 5 6aece10,srq_pf,route,-43.0,-456.2,-43.0,4.1,,,33149,4393.4,release_1_2_attempt.rst
release run 5 e30de12 ECO,srq_pf,final,9.6,0.0,9.6,7.5,,0,,,release_1_2_attempt.rst
release run 7 dfb1063,srq_pf,cts,2.9,0.0,2.9,7.7,,,32568,4322.3,release_1_2_attempt.rst
release run 7 dfb1063,srq_pf,grt,-15.5,-135.4,-15.5,8.6,,,33149,4393.4,release_1_2_attempt.rst
release run 7 dfb1063,srq_pf,route,-43.0,-456.2,-43.0,4.1,,,33149,4393.4,release_1_2_attempt.rst
release run 7 dfb1063,srq_pf,final,9.6,0.0,9.6,7.5,,0,,,release_1_2_attempt.rst
release run 7 dfb1063,srq_top,cts,14.0,0.0,14.0,1.5,,,45088,5971.9,release_1_2_attempt.rst
release run 7 dfb1063,srq_top,grt,3.8,0.0,3.8,5.0,,,45330,6004.9,release_1_2_attempt.rst
release run 7 dfb1063,srq_top,route,2.4,0.0,2.4,1.5,,,45330,6004.9,release_1_2_attempt.rst
release run 7 dfb1063,srq_top,final,12.3,0.0,12.3,5.0,,0,,,release_1_2_attempt.rst
release 1.3 run 1 d9a3dd7,srq_pf,cts,2.9,0.0,2.9,7.7,,,32568,4322.3,release_1_3.rst
release 1.3 run 1 d9a3dd7,srq_pf,grt,-15.5,-135.4,-15.5,8.6,,,33149,4393.4,release_1_3.rst
release 1.3 run 1 d9a3dd7,srq_pf,route,-43.0,-456.2,-43.0,4.1,,,33149,4393.4,release_1_3.rst
release 1.3 run 1 d9a3dd7,srq_pf,final,9.6,0.0,9.6,7.5,,0,,,release_1_3.rst
release 1.3 run 1 d9a3dd7,srq_top,cts,0.8,0.0,0.8,1.8,,,45327,5992.3,release_1_3.rst
release 1.3 run 1 d9a3dd7,srq_top,grt,-10.7,-48.6,-10.7,4.5,,,45749,6048.8,release_1_3.rst
release 1.3 run 1 d9a3dd7,srq_top,route,-33.3,-433.7,-33.3,-6.1,,0,45749,6048.8,release_1_3.rst
release 1.3 run 2 530a969,srq_pf,final,9.6,0.0,9.6,7.5,,0,,,release_1_3.rst
release 1.3 run 2 530a969,srq_top,cts,0.8,0.0,0.8,1.8,,,45327,5992.3,release_1_3.rst
release 1.3 run 2 530a969,srq_top,grt,-10.7,-48.6,-10.7,4.5,,,45749,6048.8,release_1_3.rst
release 1.3 run 2 530a969,srq_top,route,-33.3,-433.7,-33.3,-6.1,,0,45749,6048.8,release_1_3.rst
release 1.3 run 2 530a969,srq_top,final,13.3,0.0,13.3,5.0,,0,,,release_1_3.rst
