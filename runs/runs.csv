run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,ars_slice,synthesis,1,,,,,9700.0,60847
r02,ars_slice,placement,71.5,0,1.0,,0,11719.0,68761
r03,ars_slice,placement,51.9,0,2.5,,0,11663.7,69265
r04,hanley_ars,synthesis,6,,,,,11238.0,64352
r05,hanley_ars,placement,-209.8,-8091.8,0.8,0.0993,0,15587.6,91069
r06,ars_slice,placement,58.3,0,3.8,,0,11330.9,66054
r07,hanley_ars,placement,-452.5,-13375.8,6.7,,0,15840.5,93015
r08,hanley_ars,placement,-1081.5,-125199.0,5.9,,0,16196.1,97923
r09,hanley_ars,placement,-496.4,-4982.1,8.0,0.0986,0,16037.9,95869
r10,ars_slice,synthesis,,,,,,8094.1,49308
r11,ars_slice,placement,71.2,0,-2.0,0.0988,0,9829.2,56888
r12,hanley_ars,synthesis,,,,,,11214.3,63956
r13,hanley_ars,placement,-305.3,-10904.2,7.5,0.0996,0,15785.7,92222
r14,ars_slice,synthesis,,,,,,8086.3,49244
r15,ars_slice,placement,59.9,0,3.8,0.0987,0,9815.6,56902
r16,hanley_ars,synthesis,,,,,,11351.4,64696
r17,hanley_ars,placement,-233.9,-1487.0,8.6,0.0995,0,15960.8,92875
r18,ars_slice,placement,70.4,0,2.7,0.0985,0,9825.0,57155
r19,hanley_ars,placement,1.3,0,8.9,0.0998,0,15975.6,96430
r20,ars_slice,clock tree,,,1.8,,,,
r21,ars_slice,clock tree,,,10.0,,,,
r22,ars_slice,clock tree,,,6.5,,,,
r23,ars_slice,clock tree,30.5,0,7.1,,,10264.8,61608
r24,ars_slice,global route,17.9,0,6.3,1788,,10282.5,61720
r25,ars_slice,global route,24.7,0,7.2,575,,10325.5,62159
r26,ars_slice,global route,37.7,0,6.8,345,,10428.1,63272
r27,ars_slice,route,45.9,0,6.4,132,0,10431.5,63400
r28,ars_slice,signoff,28.9,0,6.0,139,0,10428.8,63870
r29,ars_slice,route,22.0,0,7.2,125,0,10377.3,62991
r30,ars_slice,signoff,74.0,0,7.3,273,0,10455.0,63332
r31,hanley_ars,clock tree,-75.0,-937.6,1.6,,,17603.4,102487
r32,hanley_ars,global route,-89.1,-1129.2,6.1,1858836,,16782.3,95505
r33,hanley_ars,global route,,,,23793,,,
r34,hanley_ars,global route,,,,2892,,,
r35,hanley_ars,route,-41.3,-262.7,-7.7,2892,1290,16756.5,95920
r36,hanley_ars,route,,,,,920,,
r37,hanley_ars,route,,,,,1408,,
r38,hanley_ars,route,,,,,661,,
r38,hanley_ars,signoff,-4.8,-31.9,-1.5,,661,,
r40,hanley_ars,clock tree,-40.9,-287.9,6.8,,,16651.9,100239
r41,hanley_ars,route,-186.8,-1639.8,3.3,10226,681,,
r42,hanley_ars,route,6.0,0,9.2,5410,0,18603.6,117344
r42,hanley_ars,signoff,5.1,0,9.1,,,,
r43,hanley_ars,global route,,,,1012,,,
r44,hanley_ars,route,16.1,0,7.6,27,0,18032.8,110416
r44,hanley_ars,signoff,17.0,0,5.6,,,,
r45,hanley_ars,route,16.1,0,3.4,27,0,17701.2,104876
r46,hanley_ars,route,13.4,0,1.1,52,0,17864.4,106829
r46,hanley_ars,signoff,12.8,0,-1.5,,0,,
r47,hanley_ars,route,14.0,0,7.8,52,0,18214.8,112766
r47,hanley_ars,signoff,12.8,0,7.6,,,,
r48,hanley_ars,route,-17.3,-20.1,7.8,52,0,18214.9,112767
r60,ars_slice,signoff,74.0,0,7.3,,0,10454.7,63332
r61,ars_slice,signoff,45.9,0,6.4,,0,10437.0,63239
r62,ars_slice,signoff,45.9,0,6.4,,,,
r63,ars_slice,route,28.4,0,7.9,,0,10405.4,63168
r63,ars_slice,signoff,37.3,0,6.8,,,,
r64,ars_slice,signoff,37.3,0,6.8,,0,10454.0,64280
r64,hanley_ars,route,,,,,,,
r65,hanley_ars,route,-472.4,-14647.1,-2.3,,0,,
r66,hanley_ars,global route,,,,,,,
r67,hanley_ars,route,-38.7,-219.7,9.8,55,0,18964.0,122184
r67,hanley_ars,signoff,-32.7,-70.6,9.3,,0,,
r69,hanley_ars,bench,,,,,,,
r68,hanley_ars,signoff audit,,,,,,,
r70,hanley_ars,global route,-243.4,-67906.7,-105.6,11837,,,
r71,hanley_ars,route,9.4,0,10.1,57,0,17064.4,98659
r71,hanley_ars,signoff,7.1,0,8.9,,,,
r72,hanley_ars,global route,-22.4,-51.8,,5005,,,
r73,hanley_ars,route,20.5,0,10.1,36,0,17138.0,99835
r73,hanley_ars,signoff,23.3,0,9.2,,,,
r74,hanley_ars,route,20.5,0,10.1,,0,17138.0,99835
r75,hanley_ars,route,22.0,0,10.1,36,0,17154.4,100145
r75,hanley_ars,signoff,24.4,0,9.7,,,,
r76,hanley_ars,route,13.2,0,10.5,27,0,17157.6,99657
r76,hanley_ars,signoff,18.0,0,9.9,,,,
r77,hanley_ars,route,9.7,0,12.5,27,0,17567.7,106663
r77,hanley_ars,signoff,14.0,0,13.4,,,,
r78,ars_slice_b1,route,-68.1,-498.8,7.9,,0,10405.4,63168
r79,ars_slice,bench,,,,,,,
r80,ars_slice,route,38.9,0,12.3,354,0,11489.1,73151
r80,ars_slice,signoff,58.6,0,11.9,,,,
r81,hanley_ars,signoff audit,,,,,,,
r82,ars_slice_b1,route,9.3,0,12.3,,0,11489.1,73151
r82,ars_slice_b2,route,9.3,0,12.3,,0,11489.1,73151
r83,hanley_ars,route,0.8,0,14.7,41,0,17614.9,106522
r83,hanley_ars,signoff,6.6,0,6.4,,,,
r84,ars_slice,route,35.0,0,10.4,334,0,11472.1,73332
r84,ars_slice,signoff,47.2,0,10.2,,,,
r85,hanley_ars,route,23.7,0,10.8,30,0,17488.1,104207
r85,hanley_ars,signoff,24.6,0,7.5,,,,
r86,hanley_ars,route,14.0,0,11.5,26,0,18068.5,110980
r86,hanley_ars,signoff,11.7,0,3.9,,,,
r87,ars_slice_b2,route,9.3,0,12.3,,0,11489.1,73151
r88,ars_slice_b2,route,-67.7,-389.2,10.4,,0,11472.1,73332
r89,hanley_ars,groute,-360.3,-448743.4,6.2,464256,,,
r90,ars_slice,cts,0,0,6.0,,,,
r91,ars_slice,route,5.7,0,11.5,419,0,11279.6,71296
r91,ars_slice,signoff,17.8,0,11.4,,,,
r92,hanley_ars,route,-10.2,-339.7,6.3,38,0,18294.1,115992
r92,hanley_ars,signoff,-5.9,,-0.6,,,,
r93,ars_slice,route,9.0,0,10.6,374,0,11611.4,74212
r93,ars_slice,signoff,20.9,0,10.5,,,,
r94,hanley_ars,route,16.6,0,14.0,27,0,18414.9,116455
r94,hanley_ars,signoff,16.3,0,13.0,,,,
r95,hanley_ars,groute,,,,390646,,,
r96,hanley_ars,groute,,,,498934,,,
r97,ars_slice_b1,route,-75.1,-382.1,10.6,,0,11611.4,74212
r97,ars_slice_b2,route,-75.1,-381.9,10.6,,0,11611.4,74212
r99,ars_slice,route,6.3,0,11.2,661,0,11628.1,74129
r99,ars_slice_b1,route,6.3,0,11.2,,0,11628.1,74129
r99,ars_slice_b2,route,6.0,0,11.2,,0,11628.1,74129
r100,hanley_ars,groute,,,,4036,,,
r101,hanley_ars,route,3.4,0,14.7,595,0,17976.0,110380
r99,ars_slice,signoff,19.2,0,10.6,,,,
r101,hanley_ars,signoff,6.6,0,14.3,,,,
r102,ars_slice,route,15.6,0,10.6,178,0,11604.1,73364
r102,ars_slice_b1,route,15.6,0,10.6,,0,11604.1,73364
r102,ars_slice_b2,route,15.6,0,10.6,,0,11604.1,73364
r102,hanley_ars,route,7.3,0,14.9,6787,0,18095.9,112249
r103,hanley_ars,route,7.3,0,14.9,6787,0,18096.6,112261
r102,ars_slice,signoff,32.0,0,10.2,,,,
r103,hanley_ars,signoff,7.4,0,14.4,,,,
