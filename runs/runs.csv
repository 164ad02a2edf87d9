run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
place_rtl1_stash16,place,-1224.7,-555865.4,3.5,,,,trial_placement.rst
place_rtl2_stash16,place,-86.8,-22973.7,3.5,,,6074.1,trial_placement.rst
place_rtl3_stash16,place,2.9,0.0,7.2,,,5937.8,trial_placement.rst
place_rtl4_stash24,place,-81.7,-1053.0,-3.3,0,,7266.9,trial_placement.rst
place_rtl5_stash24,place,1.4,0.0,11.5,0,,7210.2,trial_placement.rst
place_rtl5_stash24_m7,place,4.9,0.0,9.9,,,7222.1,clock_tree_and_route.rst
cts_rtl5_stash24_m7,cts,-24.5,-690.3,0.5,,,8026.5,clock_tree_and_route.rst
groute_rtl5_stash24_m7,groute,-49.5,-23602.3,2.0,0,,8244.0,clock_tree_and_route.rst
place_rtl6_stash24_m7,place,1.5,0.0,-0.6,,,7243.2,clock_tree_and_route.rst
cts_rtl6_stash24_bal,cts,-7.6,-233.2,1.8,,,8043.2,first_full_pass.rst
groute_rtl6_stash24_bal,groute,-52.3,-29054.8,2.8,0,,8206.2,first_full_pass.rst
route_rtl6_stash24_bal,route,-52.5,-13438.7,-26.2,0,0,8206.2,first_full_pass.rst
eco_rtl6_stash24_bal,eco,-84.9,-44503.4,-11.6,,0,8610.2,first_full_pass.rst
eco_rtl6_trial2,eco,-44.5,-2029.1,-8.3,,0,,clean_pass.rst
eco_rtl6_trial3,eco,-58.3,-3582.4,-6.9,,0,,clean_pass.rst
route_rtl6_clean,route,-64.7,-43981.7,-8.8,0,0,,clean_pass.rst
eco_rtl6_clean1,eco,-85.1,-29947.8,-2.4,,0,8578.6,clean_pass.rst
eco_rtl6_clean3,eco,-85.1,-29947.8,-2.4,,0,8578.6,clean_pass.rst
ctsx_c1,tree,-229.6,-19454.1,-65.9,,,,closure_1.rst
ctsx_c1,cts,-1.6,-2.8,-0.1,,,,closure_1.rst
ctsx_c1,groute,-85.1,-21185.7,-67.5,,,,closure_1.rst
ecox_eco1,eco,-40.6,-1130.8,-3.9,,,,closure_1.rst
place_rtl7_release,place,4.6,0.0,12.2,,,7111.6,release_1_0.rst
cts_rtl7_release,cts,14.6,0.0,1.6,,,8051.6,release_1_0.rst
groute_rtl7_release,groute,-28.2,-96.7,3.0,0,,8270.6,release_1_0.rst
route_rtl7_release,route,-67.6,-3363.3,-17.4,0,0,8270.6,release_1_0.rst
eco_rtl7_release,eco,-54.6,-3816.8,-12.4,,0,8682.6,release_1_0.rst
ecox5_round1,eco,-38.2,-520.4,-9.6,,,,closure_2.rst
ecox5,eco,-33.8,-84.5,-11.1,,,,closure_2.rst
place_rtl7_land,place,-9.7,-9.7,9.2,,,,closure_2.rst
cts_rtl7_land,cts,3.3,0.0,-1.8,,,,closure_2.rst
groute_rtl7_land,groute,-82.6,-2673.6,-23.6,0,,,closure_2.rst
route_rtl7_land,route,-76.6,-10871.3,-16.5,0,0,,closure_2.rst
ctsb_bias45,cts,19.5,0.0,-1.2,,,,closure_2.rst
ctsb_bias45,groute,-85.6,-1855.6,-61.9,,,,closure_2.rst
eco_rtl7_land,eco,-56.3,-2761.2,-64.5,,0,,closure_2.rst
e1,eco,-96.2,-19125.2,-29.1,,0,,closure_3.rst
e2,eco,,,,,,,closure_3.rst
e3,eco,-50.2,-448.1,-11.7,,0,,closure_3.rst
e4,eco,-53.5,-135.7,-0.2,,0,,closure_3.rst
groute_rtl7_land3,groute,-82.6,-2673.6,-23.6,0,,,closure_3.rst
route_rtl7_land3,route,-75.7,-14965.7,-18.4,0,0,,closure_3.rst
eco_rtl7_land3,eco,-47.5,-651.2,-11.9,,0,,closure_3.rst
x1,cts,2.1,0.0,-49.2,,,,closure_3.rst
x1,groute,-88.3,-25680.1,-58.3,,,,closure_3.rst
x2,cts,30.5,0.0,1.6,,,,closure_4.rst
x2,groute,-24.8,-523.6,-35.3,0,,,closure_4.rst
x2,route,-52.5,-4124.6,-35.6,0,0,,closure_4.rst
e5,eco,-50.2,-150.4,-1.4,,0,,closure_4.rst
groute_rtl7_land4,groute,-24.8,-523.6,-35.3,0,,,closure_4.rst
route_rtl7_land4,route,-52.5,-4124.6,-35.6,0,0,,closure_4.rst
eco_rtl7_land4,eco,-31.8,-450.8,-5.4,,0,,closure_4.rst
x3,cts,30.4,0.0,1.5,,,,closure_5.rst
e7,eco,-34.2,-37.9,7.5,,0,,closure_5.rst
groute_rtl7_land5,groute,-20.7,-261.0,-26.2,0,,,closure_5.rst
cts_rtl7_land6,cts,30.4,0.0,1.5,,,,closure_5.rst
groute_rtl7_land6,groute,-14.6,-168.1,-7.0,0,,,closure_5.rst
route_rtl7_land6,route,-68.8,-15433.1,-8.5,0,0,,closure_5.rst
eco_rtl7_land6,eco,-11.3,-80.2,3.7,,0,8485.2,closure_5.rst
groute_rtl7_land7,groute,-58.5,-110.7,-15.2,0,,,closure_5.rst
e9,eco,25.6,0.0,15.0,,,,closure_6.rst
e10,eco,-21.6,-159.8,-13.1,,,,closure_6.rst
e11,eco,5.4,0.0,-13.1,,,,closure_6.rst
cts_rtl7_land8,cts,30.0,0.0,3.6,,,,closure_6.rst
groute_rtl7_land8,groute,-59.7,-762.1,-23.6,0,,,closure_6.rst
route_rtl7_land8,route,-61.0,-7494.2,-21.0,0,0,,closure_6.rst
eco_rtl7_land8,eco,-24.9,-63.9,-2.5,,0,8492.5,closure_6.rst
cts_rtl7_land9,cts,30.0,0.0,3.6,,,,closure_6.rst
groute_rtl7_land9,groute,-58.5,-110.7,-15.2,0,,,closure_6.rst
route_rtl7_land9,route,-58.7,-6896.0,-11.4,0,0,,closure_6.rst
eco_rtl7_land9,eco,4.3,0.0,4.1,,0,8511.8,closure_6.rst
trim9,eco,9.0,0.0,4.1,,,,closure_7.rst
trim9b,eco,9.0,0.0,8.0,,,,closure_7.rst
e12_round1,eco,-33.7,-437.4,-10.1,,0,,closure_7.rst
e12_round2,eco,8.4,0.0,5.7,,0,,closure_7.rst
e12_trim,eco,4.1,0.0,5.7,,24756,8533.6,closure_7.rst
e12b,eco,4.1,0.0,5.7,,0,8533.6,closure_7.rst
cts_rtl7_land10,cts,16.6,0.0,4.2,,,,closure_7.rst
groute_rtl7_land10,groute,-87.4,-5272.5,-7.1,0,,,closure_7.rst
route_rtl7_land10,route,-71.9,-11797.6,-6.9,0,0,,closure_7.rst
eco_round1_rtl7_land10,eco,-23.5,-80.0,-8.9,,0,,closure_7.rst
mendtest,eco_route,,,,,709,,closure_8.rst
p11,eco,-18.1,-43.3,-4.9,,0,,closure_8.rst
p11,trim,-5.9,-11.2,1.1,,,,closure_8.rst
t1,trim,2.2,0.0,2.1,,,,closure_8.rst
t2,trim,2.2,0.0,2.1,,,,closure_8.rst
cts_rtl7_land11,cts,16.6,0.0,4.2,,,,closure_8.rst
groute_rtl7_land11,groute,-87.4,-5272.5,-7.1,0,,,closure_8.rst
route_rtl7_land11,route,-71.7,-10872.3,-8.3,0,0,,closure_8.rst
eco_round1_rtl7_land11,eco,-22.9,-162.8,-4.9,,0,,closure_8.rst
eco_rtl7_land11,eco,-20.0,-20.0,-10.8,,0,,closure_8.rst
trim_rtl7_land11,trim,-11.0,-11.0,-1.8,,,,closure_8.rst
final_rtl7_land11,final,-11.0,-11.0,-1.8,,0,8454.2,closure_8.rst
t3,trim,0.5,0.0,-1.8,,,,closure_8.rst
p12,eco,-21.4,-27.9,-9.7,,0,,closure_8.rst
p12,trim,2.3,0.0,-0.7,,,8514.6,closure_8.rst
t5,trim,2.3,0.0,1.4,,,,closure_8.rst
cts_rtl7_land14,cts,16.6,0.0,4.2,,,,closure_9.rst
groute_rtl7_land14,groute,-87.4,-5272.5,-7.1,0,,,closure_9.rst
route_rtl7_land14,route,-71.4,-9195.8,-8.1,0,0,,closure_9.rst
eco_round1_rtl7_land14,eco,-23.0,-154.9,-28.1,,0,,closure_9.rst
eco_rtl7_land14,eco,-14.9,-14.9,-26.4,,0,,closure_9.rst
p15,trim,3.9,0.0,-9.1,,,,closure_9.rst
p15,final,3.9,0.0,-9.1,,0,8506.3,closure_9.rst
p16,eco,-36.9,-57.1,-28.7,,0,,closure_9.rst
p16,trim,-10.5,-10.5,-19.6,,,,closure_9.rst
p18,trim,3.9,0.0,-0.8,,,,closure_10.rst
p18,final,3.9,0.0,-0.8,,0,8506.3,closure_10.rst
p19,trim,3.9,0.0,1.2,,,,closure_10.rst
p19,final,3.9,0.0,1.2,,0,8506.3,closure_10.rst
p20,trim,-5.5,-5.5,1.2,,,,closure_10.rst
p21,trim,3.8,0.0,1.2,,,,closure_10.rst
p21,final,3.8,0.0,1.2,,0,8506.3,closure_10.rst
route_rtl7_land17,route,-71.4,-9195.8,-8.1,0,0,,closure_10.rst
eco_round1_rtl7_land17,eco,-23.0,-154.9,-28.1,,0,,closure_10.rst
eco_rtl7_land17,eco,-14.9,-14.9,-26.4,,0,,closure_10.rst
trim_rtl7_land17,trim,3.9,0.0,1.2,,,,closure_10.rst
final_rtl7_land17,final,3.9,0.0,1.2,,0,8506.3,closure_10.rst
route_rtl7_land20,route,-71.4,-9195.8,-8.1,0,0,,closure_11.rst
eco_rtl7_land20,eco,-14.9,-14.9,-26.4,,0,,closure_11.rst
trim_rtl7_land20,trim,3.8,0.0,1.2,,,,closure_11.rst
final_rtl7_land20,final,3.8,0.0,1.2,,0,8506.3,closure_11.rst
final_rtl7_land21,final,3.8,0.0,1.2,,0,8506.3,closure_11.rst
place_rtl8_land23,place,2.0,0.0,11.4,,,7033.6,closure_12.rst
cts_rtl8_land23,cts,14.4,0.0,-1.2,,,,closure_12.rst
route_rtl8_land23,route,-45.2,-10314.5,-20.3,0,0,,closure_12.rst
eco_round1_rtl8_land23,eco,-19.1,-396.3,-8.2,,0,,closure_12.rst
eco_round2_rtl8_land23,eco,-30.4,-653.2,1.5,,0,,closure_12.rst
trim_rtl8_land23,trim,10.4,0.0,1.5,,,,closure_12.rst
final_rtl8_land23,final,10.4,0.0,1.5,,0,8335.6,closure_12.rst
trim_rtl8_land24,trim,10.4,0.0,1.5,,,,closure_12.rst
final_rtl8_land24,final,10.4,0.0,1.5,,0,8335.6,closure_12.rst
signoff_rtl8_so24,signoff,10.4,0.0,1.5,,0,8335.6,closure_12.rst
