run,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2
r0,b4e64e1,gre_port,3_place,74.3,0.0,,,,4267
r1,b4e64e1-dirty,gre_port,6_final,38.2,0.0,3.5,6,0,4576.9
r2,b4e64e1-dirty,gre_port,6_final,51.0,0.0,,2,0,4579
r3,b4e64e1-dirty,gre_port,5_2_route,51.1,0.0,8.2,2,0,4607
r4,b042306,gre_port,6_final,51.2,0.0,5.0,2,0,4573.7
r6,ceed418,gre_port,6_final,51.2,0.0,5.0,2,0,4573.7
r0,ea203ed,torpoint_gre,3_place,-960,,,,,
r1,82eb086,torpoint_gre,3_place,-1052.1,-411021.8,-3.8,,,14047
r2,82eb086,torpoint_gre,5_1_grt,-1180.1,-1407173.0,-406.5,3042487,,14361
r3,82eb086-dirty,torpoint_gre,3_5_place_dp,,,,,,
r4,bf0589b,torpoint_gre,3_5_place_dp,-1712.7,,,,,
r5,bf0589b,torpoint_gre,3_place,39.1,0.0,-0.2,,,
r6,ceb545c,torpoint_gre,5_1_grt,10.9,0.0,8.0,1105189,,
r7,ceb545c,torpoint_gre,5_1_grt,16.4,0.0,8.0,1198832,,
r8,ceb545c,torpoint_gre,5_2_route,19.8,0.0,8.0,1187469,1734721,
r9,ceb545c,torpoint_gre,5_1_grt,19.3,0.0,8.0,1017345,,
r11,6355294,torpoint_gre,5_1_grt,23.3,0.0,8.0,888595,,
r7,c70b992,gre_port,signoff,51.2,0.0,5.0,2,0,4573.7
r12,854e393-dirty,torpoint_gre,5_1_grt,,,-96.5,846581,,
r13,854e393-dirty,torpoint_gre,5_1_grt,,,-96.5,478490,,
r14,854e393-dirty,torpoint_gre,5_1_grt,19.9,0.0,8.0,399002,,
r15,854e393-dirty,torpoint_gre,5_1_grt,9.5,0.0,8.0,211900,,
r16,854e393-dirty,torpoint_gre,5_1_grt,,,,356638,,
r17,854e393-dirty,torpoint_gre,5_1_grt,19.0,0.0,8.0,151022,,
r18,854e393-dirty,torpoint_gre,5_2_route,25.0,0.0,8.0,94141,53680,
r19,854e393-dirty,torpoint_gre,5_1_grt,3.2,0.0,8.0,90119,,
r20,beda990,torpoint_gre,5_1_grt,17.0,0.0,8.0,75685,,
r21,beda990-dirty,torpoint_gre,5_2_route,2.7,0.0,7.9,17818,9404,
r22,beda990-dirty,torpoint_gre,5_1_grt,20.4,0.0,8.0,19354,,
r8,1f77db8,gre_port,6_final,39.4,0.0,8.0,,0,
r9,b891bfe,gre_port,6_final,45.2,0.0,8.2,,0,
r10,181ffce,gre_port,signoff,42.9,0.0,6.0,,0,4565.6
r23,181ffce,torpoint_gre,6_final,-363.9,-99500,-23.9,13427,4072,13199.8
r24,b720b1c-dirty,torpoint_gre,5_1_grt,,,,23236,,
r25,b720b1c-dirty,torpoint_gre,5_1_grt,,,,12001,,
r26,4d0f93c,torpoint_gre,6_final,-218.3,-37609,7.9,265,2,13223.3
r27,b720b1c-dirty,torpoint_gre,5_1_grt,,,,5001,,
r28,acee64d-dirty,torpoint_gre,5_1_grt,,,,265,,
r29,acee64d-dirty,torpoint_gre,5_1_grt,-304.0,,-71.8,,,
r30,acee64d-dirty,torpoint_gre,5_1_grt,,,,7042,,
r31,82a1621,torpoint_gre,5_2_route,-73.1,,,4358,1635,
r32,0ee0772,torpoint_gre,5_2_route,-319.2,-29048,8.7,42,4,
r33,d97c36d-dirty,torpoint_gre,6_final,-294.2,-16428,8.0,34,0,
r34,d97c36d-dirty,torpoint_gre,5_1_grt,-119.4,-4304,,763,60,
r35,d97c36d-dirty,torpoint_gre,5_1_grt,-116.8,-2350,,732,83,
r36,cacbb3e-dirty,torpoint_gre,5_1_grt,-128.8,,-3.5,594,,
r37,7728c51,torpoint_gre,6_final,15.3,0,8.1,39,0,11334.8
r38,1d55568,torpoint_gre,6_final,15.3,0,8.1,39,0,11335.7
r39,bd44b56,torpoint_gre,6_final,15.3,0,27.8,39,0,11338.9
r12,f1e3550-A1,gre_port,signoff,56.5,0.0,4.8,,0,4586.6
r40,f1e3550-A1,torpoint_gre,5_1_grt,-962.7,-282301.1,8.0,17332,,
r41,f1e3550-A2,torpoint_gre,5_1_grt,-670.4,-328744.0,8.0,17800,,
r42,f1e3550-A3,torpoint_gre,signoff (stopped),31.7,0.0,7.1,43,0,
r43,a31ba47,torpoint_gre,5_1_grt,-1056.2,-513760.4,8.0,29760,,
r44,ae19bf4,torpoint_gre,6_final,49.4,0.0,28.0,10,0,
r45,ab68488,torpoint_gre,6_final,49.4,0.0,28.0,10,0,11286.7
r13,62d64ea,gre_port,signoff,39.0,0.0,5.9,,0,4629.8
r46,62d64ea,torpoint_gre,6_final,39.5,0.0,28.0,141,0,
r14,edda0c8,gre_port,6_final,35.6,0.0,8.1,,0,
r15,c93e0a9,gre_port,6_final,46.5,0.0,8.1,,0,
r47,c93e0a9,torpoint_gre,6_final,13.2,0.0,27.7,169,0,
r15,0d7ba23,gre_port,signoff,51.2,0.0,4.1,,0,4602.0
r47,0d7ba23,torpoint_gre,signoff,11.3,0.0,5.9,169,0,11475.4
r16,dd93a96-J1,gre_port,6_final,39.9,0.0,8.9,,0,
r48,dd93a96-J1,torpoint_gre,5_1_grt,-926.1,-338759.0,8.0,30604,,
r15,8fe13a2,gre_port,signoff (release v1.2),51.2,0.0,4.1,,0,4602.0
r47,8fe13a2,torpoint_gre,signoff (release v1.2),11.3,0.0,5.9,169,0,11475.4
r17,e9fd446,gre_port,6_final,35.6,0.0,8.1,,0,
r49,e9fd446,torpoint_gre,6_final,14.3,0.0,8.1,109,0,
r17,4f0976b,gre_port,signoff,39.0,0.0,5.9,,0,4630.0
r49,4f0976b,torpoint_gre,signoff,12.8,0.0,6.7,109,0,11410.8
r17,f2400d5,gre_port,signoff (release v1.3),39.0,0.0,5.9,,0,4630.0
r49,f2400d5,torpoint_gre,signoff (release v1.3),12.8,0.0,6.7,109,0,11410.8
