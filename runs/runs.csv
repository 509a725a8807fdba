date,level,stage,commit,rtl,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
2026-12-23,sbc_slice,3_place,90b7838,a192dec,46.8,0.0,-3.2,,,14382,2026-12-23-slice-placement.rst
2026-12-23,sbc_top,3_place,96821e4,a192dec,-1452.0,-24262.5,-6.6,,,1464,2026-12-23-top-placement.rst
2026-12-23,sbc_top,5_1_grt,96821e4,a192dec,-649.1,-23197.5,-6.8,15,,1464,2026-12-23-top-placement.rst
2026-12-23,sbc_top,3_place,4762831,3e5b1b1,50.7,0.0,-11.9,,,1939,2026-12-23-top-route.rst
2026-12-23,sbc_top,4_cts,4762831,3e5b1b1,7.8,0.0,-29.6,,,2294,2026-12-23-top-route.rst
2026-12-23,sbc_top,5_1_grt,4762831,3e5b1b1,6.3,0.0,-52.6,0,,2320,2026-12-23-top-route.rst
2026-12-23,sbc_top,5_2_route,4762831,3e5b1b1,,,,0,13922,2320,2026-12-23-top-route.rst
2026-12-23,sbc_slice,4_cts,da325da,a192dec,1.6,0.0,10.0,,,15282,2026-12-23-slice-clock.rst
2026-12-23,sbc_slice,5_1_grt,da325da,a192dec,10.3,0.0,10.0,0,,15544,2026-12-23-slice-route.rst
2026-12-23,sbc_slice,5_2_route,da325da,a192dec,35.4,0.0,1.9,0,0,15544,2026-12-23-slice-route.rst
2026-12-23,sbc_slice,5_3_eco,da325da,a192dec,35.3,0.0,10.1,0,0,15636,2026-12-23-slice-signoff.rst
2026-12-23,sbc_slice,signoff,da325da,a192dec,41.5,0.0,9.0,0,0,15558,2026-12-23-slice-signoff.rst
2026-12-24,sbc_top,5_1_grt,4bf2c19,3e5b1b1,5.7,0.0,-47.0,0,,2316,2026-12-23-top-route.rst
2026-12-24,sbc_top,5_2_route,4bf2c19,3e5b1b1,-67.5,-356.6,-20.5,0,0,2316,2026-12-23-top-route.rst
2026-12-24,sbc_top,6_final,4bf2c19,3e5b1b1,-67.1,-353.9,-20.5,0,0,2316,2026-12-23-top-route.rst
2026-12-24,sbc_top,5_2_route,f65f169,3e5b1b1,-62.7,-398.2,-20.1,0,0,2316,2026-12-24-top-closure.rst
2026-12-24,sbc_top,6_final,f65f169,3e5b1b1,-62.2,-394.7,-19.9,0,0,2316,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_1_grt,0df5d08,3e5b1b1,-32.5,-456.8,-75.0,0,,2339,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_2_route,0df5d08,3e5b1b1,-117.4,-909.0,-25.7,0,0,2339,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_3_eco,0df5d08,3e5b1b1,8.7,0.0,5.0,0,0,2721,2026-12-24-top-closure.rst
2026-12-24,sbc_top,6_final,0df5d08,3e5b1b1,8.3,0.0,5.0,0,0,2721,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_1_grt,b58483b,3e5b1b1,-43.5,-1389.3,-79.9,0,,,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_2_route,b58483b,3e5b1b1,-146.2,-1547.8,-25.6,0,0,,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_3_eco,b58483b,3e5b1b1,9.9,0.0,5.0,0,0,,2026-12-24-top-closure.rst
2026-12-24,sbc_top,6_final,b58483b,3e5b1b1,9.7,0.0,5.0,0,0,,2026-12-24-top-closure.rst
2026-12-24,sbc_top,5_1_grt,47c06ef,3e5b1b1,-68.1,-6974.6,-66.4,0,,,2026-12-24-top-signoff.rst
2026-12-24,sbc_top,5_2_route,47c06ef,3e5b1b1,-70.2,-505.4,-22.0,0,0,,2026-12-24-top-signoff.rst
2026-12-24,sbc_top,5_3_clock,47c06ef,3e5b1b1,-17.1,-27.6,-19.1,0,0,,2026-12-24-top-signoff.rst
2026-12-24,sbc_top,5_4_eco,47c06ef,3e5b1b1,8.6,0.0,5.2,0,0,,2026-12-24-top-signoff.rst
2026-12-24,sbc_top,6_final,47c06ef,3e5b1b1,8.6,0.0,5.2,0,0,2491,2026-12-24-top-signoff.rst
2026-12-24,sbc_slice,signoff,0ebddef,3e5b1b1,31.9,0.0,10.4,0,0,10915,2026-12-24-release-1.0.rst
2026-12-24,sbc_top,signoff,0ebddef,3e5b1b1,10.7,0.0,7.5,0,0,2345,2026-12-24-release-1.0.rst
2026-12-25,sbc8_slice,3_place,f7c6c90,f7c6c90,41.1,0.0,-2.3,,,14338,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,3_place,d54a66c,d54a66c,54.9,0.0,-2.2,,,14268,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,3_place,06492dc,06492dc,26.6,0.0,-2.3,,,13786,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,3_place,18fb75a,18fb75a,21.9,0.0,-2.5,,,13500,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,5_1_grt,18fb75a,18fb75a,-15.5,-31.4,10.0,0,,13865,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,5_2_route,18fb75a,18fb75a,7.6,0.0,2.4,0,0,13865,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,5_3_eco,18fb75a,18fb75a,7.6,0.0,10.3,0,0,13884,2026-12-25-register-polarity.rst
2026-12-25,sbc_slice,3_place,f7c6c90,f7c6c90,40.6,0.0,-1.9,,,14377,2026-12-25-register-polarity.rst
2026-12-25,sbc_slice,3_place,18fb75a,18fb75a,16.1,0.0,-2.3,,,13427,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,6_final,18fb75a,18fb75a,7.5,0.0,10.3,0,0,,2026-12-25-register-polarity.rst
2026-12-25,sbc8_slice,signoff-quick,3da137c,3fda16b,37.0,0.0,2.6,,,,2026-12-25-hold-once.rst
2026-12-25,sbc8_top,signoff-quick,3da137c,3fda16b,57.7,0.0,9.9,,,,2026-12-25-hold-once.rst
2026-12-25,sbc_slice,signoff-quick,3da137c,3fda16b,37.0,0.0,1.8,,,,2026-12-25-hold-once.rst
2026-12-25,sbc_top,signoff-quick,3da137c,3fda16b,39.7,0.0,3.3,,,,2026-12-25-hold-once.rst
2026-12-25,sbc_slice,signoff,8917bc4,0a92319,12.2,0.0,2.0,,0,10066,2026-12-25-release-1.2.rst
2026-12-25,sbc8_slice,signoff,8917bc4,0a92319,8.0,0.0,1.4,,0,10085,2026-12-25-release-1.2.rst
2026-12-25,sbc_top,signoff,8917bc4,0a92319,59.2,0.0,10.0,,0,2290,2026-12-25-release-1.2.rst
2026-12-25,sbc8_top,signoff,8917bc4,0a92319,54.5,0.0,7.2,,0,2923,2026-12-25-release-1.2.rst
2026-12-26,sbc_slice,signoff,3bbf9e6,0a92319,22.6,0.0,2.8,,0,10111,2026-12-26-release-1.3.rst
2026-12-26,sbc8_slice,signoff,3bbf9e6,0a92319,17.6,0.0,6.8,,0,10106,2026-12-26-release-1.3.rst
2026-12-26,sbc_top,signoff,3bbf9e6,0a92319,34.2,0.0,10.3,,0,2528,2026-12-26-release-1.3.rst
2026-12-26,sbc8_top,signoff,3bbf9e6,0a92319,47.1,0.0,10.1,,0,3017,2026-12-26-release-1.3.rst
2026-12-26,sbc_slice,signoff,6197fff,6f12a4c,6.5,0.0,4.5,,0,10092,2026-12-26-release-1.4.rst
2026-12-26,sbc8_slice,signoff,6197fff,6f12a4c,11.6,0.0,6.3,,0,10151,2026-12-26-release-1.4.rst
2026-12-26,sbc_top,signoff,6197fff,6f12a4c,23.0,0.0,10.2,,0,2333,2026-12-26-release-1.4.rst
2026-12-26,sbc8_top,signoff,6197fff,6f12a4c,13.2,0.0,10.2,,0,2966,2026-12-26-release-1.4.rst
2026-12-26,sbc_slice,signoff,e1a819f,6f12a4c,6.5,0.0,4.5,,0,10092,2026-12-26-release-1.5.rst
2026-12-26,sbc8_slice,signoff,e1a819f,6f12a4c,11.6,0.0,6.3,,0,10151,2026-12-26-release-1.5.rst
2026-12-26,sbc_top,signoff,e1a819f,6f12a4c,23.0,0.0,10.2,,0,2333,2026-12-26-release-1.5.rst
2026-12-26,sbc8_top,signoff,e1a819f,6f12a4c,13.2,0.0,10.2,,0,2966,2026-12-26-release-1.5.rst
