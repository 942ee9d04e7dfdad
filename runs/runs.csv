run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,slvt_pct,cell_area_um2,utilization_pct,commit,inputs,change,record
r01,ischia_slice,3_place,-347.8,-15185.2,,0.0987,,31285,2.7,4368.3,52.9,37dc878,,first placement of the flow as written,01-first-placement.rst
r01,ischia_tl15,3_place,-158.9,-108795.7,,,,58101,2.2,7796.3,78.3,37dc878,,first placement of the flow as written,01-first-placement.rst
r02,ischia_slice,3_place,-41.8,-295.3,,0.0998,,31911,3.2,4416.7,52.9,3c01d17+rtl,2e51e8b4f91c,flow as written on the revised ring stop and wrapper,02-placement-repair.rst
r03,ischia_slice,3_place,41.5,0.0,,0.0998,,32007,4.9,4434.4,53.0,3c01d17+rtl,2e51e8b4f91c,setup repair at placement,02-placement-repair.rst
r03,ischia_tl15,3_place,111.2,0.0,,0.0991,,54741,1.8,7598.6,78.3,37dc878,,setup repair at placement on the first top netlist,02-placement-repair.rst
r04,ischia_slice,3_place,34.5,0.0,3.3,0.0958,,31910,6.4,4438.4,53.0,3c01d17+rtl,2e51e8b4f91c,ring pins alternated by half; ring registers and output stage in a band under their pins,03-ring-pins.rst
r05,ischia_slice,3_place,-45.8,-4972.9,3.6,0.0958,,31764,4.4,4404.4,52.8,3c01d17+rtl,2e51e8b4f91c,as r04 without setup repair,03-ring-pins.rst
r06,ischia_slice,3_place,36.6,0.0,3.1,0.0952,,32024,6.9,4448.1,53.0,3c01d17+rtl,2e51e8b4f91c,as r04 with only the wrapper output stage in the band,03-ring-pins.rst
r07,ischia_slice,3_place,45.7,0.0,0.8,0.0998,,31895,6.5,4441.2,53.0,3c01d17+rtl,2e51e8b4f91c,ring pins alternated by half; no band; setup repair,03-ring-pins.rst
r07,ischia_tl15,3_place,91.6,0.0,6.1,0.0983,,55916,0.0,7691.1,78.3,3c01d17+rtl,f0deba632b97,top on the r07 slice views; setup repair,04-ring-hops.rst
r08,ischia_slice,3_place,43.1,0.0,2.1,0.0998,,29785,8.5,4086.3,53.1,3c01d17+rtl,2e51e8b4f91c,MSHR depth 8 set in a scratch copy of the RTL,05-mshr-depth.rst
r09,ischia_slice,3_place,42.2,0.0,2.6,0.0990,,31704,7.3,4422.5,52.9,3c01d17+rtl,552da58ec8c0,ring stop pop path prepared for both outcomes,04-ring-hops.rst
r09,ischia_tl15,3_place,68.8,0.0,5.9,0.0981,,56567,0.1,7767.2,78.3,3c01d17+rtl,623ac19068fd,top on the r09 slice views,04-ring-hops.rst
r10,ischia_slice,3_place,38.3,0.0,4.9,0.0999,,29476,7.4,4078.2,53.0,3c01d17+rtl,552da58ec8c0,MSHR depth 8 set in a scratch copy of the r09 RTL,05-mshr-depth.rst
r11,ischia_slice,4_cts,2.6,0.0,6.0,,,32566,7.1,4513.7,53.4,74e0d96~,,clock tree on the unscanned netlist at MSHR depth 16; memories on copies of their nearest leaf buffer,06-clock-tree-and-routing.rst
r11,ischia_slice,final,11.2,0.0,7.9,0,0,,,,,74e0d96~,,first route of the unscanned slice; extracted,06-clock-tree-and-routing.rst
r12,ischia_slice,final,-19.3,-168.1,4.3,0,0,33879,,5129.7,,d1108b3,,scanned netlist; first whole sign-off run,06-clock-tree-and-routing.rst
r13,ischia_slice,4_cts,-9.6,-74.2,6.1,,,30695,,4661.4,56.1,d554298+,b56c42462bd0,MSHR depth 8; port buffers; scan enable tree,06-clock-tree-and-routing.rst
r13,ischia_slice,5_global_route,-12.5,-98.0,6.2,0,,31235,,4718.1,,d554298+,b56c42462bd0,repair on global routes,06-clock-tree-and-routing.rst
r13,ischia_slice,final,-10.8,-136.6,8.5,0,0,31341,10.1,4711.3,56.3,d554298+,b56c42462bd0,extracted; sign-off setup -1.8 ps,06-clock-tree-and-routing.rst
r13,ischia_tl15,4_cts,-211.5,-12093.6,6.1,,,61586,,9314.5,79.0,d554298+,46839758fdec,first top clock tree on the r13 slice views,06-clock-tree-and-routing.rst
r13,ischia_tl15,5_global_route,-238.3,-14030.7,7.0,0,,82156,,11148.5,,d554298+,46839758fdec,repair buffered 17744 nets against crosstalk,06-clock-tree-and-routing.rst
r13,ischia_tl15,final,-172.3,-10988.1,11.5,0,0,82218,8.3,11153.1,,d554298+,46839758fdec,first routed top; extracted,06-clock-tree-and-routing.rst
r14,ischia_slice,final,-7.2,-59.6,8.5,0,0,32079,11.3,4847.0,,d554298+,b31c3a8b3283,port buffers kept through repair; current RTL,06-clock-tree-and-routing.rst
r14,ischia_tl15,4_cts,-210.3,-12333.1,6.3,,,63562,,9391.6,79.0,d554298+,dd4624a82996,cures of neighbour noise off; port buffers kept,06-clock-tree-and-routing.rst
r14,ischia_tl15,5_global_route,-176.7,-9620.2,8.2,0,,65610,,9648.1,,d554298+,dd4624a82996,repair on global routes added 2048 cells,06-clock-tree-and-routing.rst
r14,ischia_tl15,final,-180.7,-8652.9,11.4,0,0,65731,5.2,9657.0,,d554298+,dd4624a82996,extracted; mirrored slices streamed at their places,06-clock-tree-and-routing.rst
r15,ischia_slice,4_cts,-2.6,-17.4,6.0,,,31575,,4820.1,,d554298+,b31c3a8b3283,current constraints,06-clock-tree-and-routing.rst
r15,ischia_slice,5_global_route,-3.4,-44.9,7.7,0,,31774,,4843.2,,d554298+,b31c3a8b3283,repair on global routes,06-clock-tree-and-routing.rst
r15,ischia_slice,final,-3.1,-22.1,8.6,0,0,31920,11.3,4829.7,,d554298+,b31c3a8b3283,extracted,06-clock-tree-and-routing.rst
r15,ischia_tl15,4_cts,-194.8,-11448.5,6.0,,,59750,,8675.8,,d554298+,dd4624a82996,on the r15 slice views,06-clock-tree-and-routing.rst
r15,ischia_tl15,5_global_route,-175.4,-8055.5,6.2,0,,62220,,8994.8,,d554298+,dd4624a82996,repair on global routes,06-clock-tree-and-routing.rst
r15,ischia_tl15,final,-138.1,-6692.0,8.9,0,0,62483,5.2,9014.7,,d554298+,dd4624a82996,extracted; checked by sign-off for lvs electrical and slack,06-clock-tree-and-routing.rst
r16,ischia_slice,4_cts,-2.6,-17.4,6.0,,,31575,,4820.1,56.0,0a215e7+,b31c3a8b3283,tag memory straps of 0.216 um at 0.864 um on M5,07-tag-memory-grid.rst
r16,ischia_slice,5_global_route,-2.8,-19.8,7.8,0,,31864,,4844.5,,0a215e7+,b31c3a8b3283,repair on global routes,07-tag-memory-grid.rst
r16,ischia_slice,final,-2.2,-15.6,8.6,0,0,32009,10.0,4840.1,,0a215e7+,b31c3a8b3283,extracted; whole sign-off run: setup +7.0 ps and drop 0.247%,07-tag-memory-grid.rst
r16,ischia_tl15,3_place,98.6,0.0,4.3,,,58203,0.6,8723.9,78.7,0a215e7+,f87c89dbcb98,current RTL and constraints on the r16 slice views,07-tag-memory-grid.rst
r16,ischia_tl15,4_cts,-54.0,-54.0,6.5,,,60370,,8741.9,78.7,0a215e7+,f87c89dbcb98,electrical repair 10% under the slew limit,07-tag-memory-grid.rst
r16,ischia_tl15,5_global_route,-156.8,-156.8,6.9,0,,63097,,9046.6,,0a215e7+,f87c89dbcb98,repair on global routes,07-tag-memory-grid.rst
r16,ischia_tl15,final,32.6,0.0,6.2,0,0,63097,3.2,9046.6,,0a215e7+,f87c89dbcb98,extracted,07-tag-memory-grid.rst
r17,ischia_slice,3_place,26.5,0.0,-8.2,,,30830,9.6,4734.7,55.5,6bb2623,,make ci from a clean clone; scan chains stitched (8 chains of 820 to 821 flops),
r17,ischia_slice,4_cts,-2.6,-17.4,6.0,,,31575,11.3,4820.1,56.0,6bb2623,,make ci from a clean clone,
r17,ischia_slice,final,-3.1,-22.1,8.6,0,0,,10.1,,,6bb2623,,make ci from a clean clone,
r18,ischia_slice,3_place,26.5,0.0,-8.2,,,30830,9.6,4734.7,55.5,f5a25b0,,full rebuild into an empty build folder; same figures as r17,
r18,ischia_slice,4_cts,-2.6,-17.4,6.0,,,31575,11.3,4820.1,56.0,f5a25b0,,full rebuild,
r18,ischia_slice,final,-2.2,-15.6,8.6,0,0,32009,10.0,4840.1,,f5a25b0,,extracted; whole sign-off run with --record,
r18,ischia_tl15,3_place,98.6,0.0,4.3,,,58204,0.6,8724.1,78.7,f5a25b0,,chain 0 opens on a core_clk flop,
r18,ischia_tl15,4_cts,8.0,0.0,6.5,,,60025,0.0,8717.6,78.7,f5a25b0,,full rebuild,
r18,ischia_tl15,final,1.4,0.0,9.1,0,0,63598,1.3,9056.8,,f5a25b0,,extracted; whole sign-off run with --record,
r19,ischia_slice,final,-24.7,-144.5,7.9,,0,28096,6.9,4586.7,,01009a6,,first gated slice; end lockups behind gates miss scan_out,09-clock-gates-and-closure.rst
r19,ischia_slice,final,-14.2,-135.5,8.4,,0,28439,9.0,4620.8,,8001a4c,,end lockups on the ungated tree,09-clock-gates-and-closure.rst
r19,ischia_slice,final,9.2,0.0,8.6,,0,27580,8.9,4513.3,,c1bc10a,,ring stop inject entries gated; end lockups one tree level up; equivalence fails on memory clocks,09-clock-gates-and-closure.rst
r19,ischia_tl15,final,21.4,0.0,8.8,,0,57263,1.8,8580.2,,7d9162d,,first gated top; 11256 hold buffers; RTL check finds arrays as memories,09-clock-gates-and-closure.rst
r20,ischia_slice,3_place,26.4,0.0,-1.9,,,23942,11.6,4188.1,55.6,8b14c73,,memories on ungated leaves; gated flops together on chains,09-clock-gates-and-closure.rst
r20,ischia_slice,4_cts,3.8,0.0,6.4,,,25205,10.6,4322.5,56.4,8b14c73,,,
r20,ischia_slice,final,12.7,0.0,8.0,,0,26115,9.0,4426.8,,8b14c73,,whole sign-off with --record: SIGNOFF PASS,09-clock-gates-and-closure.rst
r20,ischia_tl15,3_place,84.6,0.0,-5.5,,,44497,0.2,7586.6,78.1,8b14c73,,gated entries as registers of their own,09-clock-gates-and-closure.rst
r20,ischia_tl15,4_cts,0.9,0.0,7.2,,,47277,0.0,7763.7,78.2,8b14c73,,,
r20,ischia_tl15,final,0.4,0.0,11.5,,0,50907,0.6,8079.0,,8b14c73,,whole sign-off with --record,09-clock-gates-and-closure.rst
r21,ischia_slice,3_place,26.4,0.0,-1.9,,,23942,11.6,4188.1,55.6,ca4064b,,supply pins as 10.8 um rectangles; clean clone,10-supply-pins-and-release.rst
r21,ischia_slice,4_cts,3.8,0.0,6.4,,,25205,10.6,4322.5,56.4,ca4064b,,,
r21,ischia_slice,final,12.7,0.0,8.0,,0,26115,9.0,4426.8,,70d4f9a,,whole sign-off with --record: SIGNOFF PASS,10-supply-pins-and-release.rst
r21,ischia_tl15,3_place,84.6,0.0,-5.5,,,44497,0.2,7586.6,78.1,ca4064b,,on the segmented slice view,10-supply-pins-and-release.rst
r21,ischia_tl15,4_cts,0.9,0.0,7.2,,,47277,0.0,7763.7,78.2,ca4064b,,,
r21,ischia_tl15,final,0.4,0.0,11.5,,0,50907,0.6,8079.0,,70d4f9a,,whole sign-off with --record: SIGNOFF PASS; IR 0.495% / 0.517%,10-supply-pins-and-release.rst
t22a,ischia_slice,final,3.3,0.0,6.1,,,25045,9.2,4334.7,,f2d67cd,trial copies of the clock tree and route stages,tree repair and hold repair of missing ends only; budgets on a memory clock pin; 161 hold buffers,11-hold-buffers-and-release-1-1.rst
t22b,ischia_slice,final,17.6,0.0,7.0,,,25406,,4364.1,,f2d67cd,trial copies of the clock tree and route stages,as t22a with 11 ps margin on estimated wires; 437 hold buffers; sign-off found a port hold of -2.66 ps,11-hold-buffers-and-release-1-1.rst
t22c,ischia_slice,final,11.6,0.0,9.1,,,26075,,4462.2,,f2d67cd,trial copies of the clock tree and route stages,builder's tighter skew bound: 20.4 ps spread routed but 664 hold buffers and 30 ps more insertion,11-hold-buffers-and-release-1-1.rst
t22d,ischia_slice,final,13.8,0.0,6.2,,,25263,,4345.1,,7fb8ff7,trial copies of the clock tree and route stages,budgets as sign-off counts them; HB cells; 358 hold buffers,11-hold-buffers-and-release-1-1.rst
t22e,ischia_slice,final,-5.4,-46.3,6.2,,,25256,,4338.1,,05a5a20,trial copies of the clock tree and route stages,chain-end lockups on a BUFx4 of their own: scan_out budget missed,11-hold-buffers-and-release-1-1.rst
t22f,ischia_tl15,4_cts,-234.4,-6954.5,26.2,,,47229,,7708.4,,05a5a20,trial copy of the clock tree stage,r22 settings without the tree repair at the top,11-hold-buffers-and-release-1-1.rst
r22,ischia_slice,3_place,26.4,0.0,-1.9,,,23942,11.6,4188.1,55.6,8c672b3,,release 1.1; clean clone; placement as r21,11-hold-buffers-and-release-1-1.rst
r22,ischia_slice,4_cts,0.2,0.0,6.4,,,24928,9.4,4298.8,56.2,8c672b3,,gate cells by lateness; tree repair; hold repair of missing ends with HB cells,
r22,ischia_slice,final,11.2,0.0,6.3,,0,25226,9.3,4345.8,,8c672b3,,whole sign-off with --record,11-hold-buffers-and-release-1-1.rst
r22,ischia_tl15,3_place,94.9,0.0,-5.5,,,45449,0.5,7669.6,,8c672b3,,on the r22 slice view,11-hold-buffers-and-release-1-1.rst
r22,ischia_tl15,4_cts,0.1,0.0,10.1,,,46889,1.7,7669.9,,8c672b3,,tree repair; hold repair of missing ends with HB cells,
r22,ischia_tl15,final,5.6,0.0,7.4,,0,48356,1.3,7849.0,,8c672b3,,whole sign-off with --record,11-hold-buffers-and-release-1-1.rst
r24,ischia_tl15,final,2.0,0.0,9.6,,0,47807,1.7,7860.2,,882b35e,TOP_TRUNK=1,first trunk layout (row 2); sign-off timing alone: setup +4.6 ps and hold +9.6 ps; pins 16.9 ps apart on sign-off's extraction,13-top-clock-trunk.rst
r24,ischia_tl15,4_cts,11.0,0.0,10.0,,,46854,2.6,7741.4,,80a8554,TOP_TRUNK=1,designed core_clk trunk; leaf trees padded to the slice insertion,13-top-clock-trunk.rst
r24,ischia_tl15,final,32.2,0.0,8.2,,0,48104,2.2,7859.9,,80a8554,TOP_TRUNK=1,sign-off timing alone: setup +36.2 ps and hold +7.8 ps,13-top-clock-trunk.rst
r23,ischia_slice,final,-37.1,-7248.7,4.4,,,,,,,dcab231,ISCHIA_GRADE=1ghz,release 1.1's layout (r22) timed at 1.0 ns: sign-off's timing alone,12-speed-grade-1-ghz.rst
r23,ischia_tl15,final,-102.8,-11070.8,7.2,,,,,,,dcab231,ISCHIA_GRADE=1ghz,release 1.1's layout (r22) timed at 1.0 ns: sign-off's timing alone,12-speed-grade-1-ghz.rst
r25,ischia_tl15,3_place,137.8,0.0,-5.5,,,45004,0.3,7614.6,78.1,7488260,,L2 port change (4febb02) at 900 MHz; slice as r22,12-speed-grade-1-ghz.rst
r25,ischia_tl15,4_cts,19.5,0.0,10.0,,,47937,1.6,8016.9,78.3,7488260,TOP_TRUNK=1,designed trunk as the default,12-speed-grade-1-ghz.rst
r26,ischia_slice,3_place,-11.8,-488.3,-7.9,,,23868,12.7,4222.8,55.8,aadf6f7,GRADE=1ghz,the grade's slice,12-speed-grade-1-ghz.rst
r26,ischia_slice,4_cts,-0.9,-0.9,6.0,,,25269,16.0,4465.5,57.1,aadf6f7,GRADE=1ghz,port registers SLVT and SDFHx4; early clocks for late outputs,12-speed-grade-1-ghz.rst
r26,ischia_slice,final,17.3,0.0,5.0,,0,25753,16.15,4513.9,,fa9a3c0,GRADE=1ghz,whole sign-off with --record (layout of aadf6f7),12-speed-grade-1-ghz.rst
r26,ischia_tl15,3_place,84.3,0.0,-5.5,,,45447,1.0,7638.1,78.1,aadf6f7,GRADE=1ghz,the grade's top on the grade's slice views,12-speed-grade-1-ghz.rst
r26,ischia_tl15,4_cts,2.1,0.0,10.1,,,47205,2.5,7747.4,78.1,aadf6f7,GRADE=1ghz TOP_TRUNK=1,designed trunk,12-speed-grade-1-ghz.rst
r26,ischia_tl15,final,32.4,0.0,8.1,,,,4.32,,,aadf6f7,GRADE=1ghz TOP_TRUNK=1,sign-off's timing alone (setup and hold at sign-off),12-speed-grade-1-ghz.rst
r25,ischia_slice,final,19.6,0.0,4.3,,0,25226,11.68,4345.8,,bf0bbfe,,whole sign-off with --record; layout byte-identical to r22,12-speed-grade-1-ghz.rst
r25,ischia_tl15,final,99.0,0.0,5.6,,0,48945,2.28,8147.1,,b4d0b73,TOP_TRUNK=1,whole sign-off with --record; L2 port change and trunk,12-speed-grade-1-ghz.rst
r26,ischia_tl15,final,32.4,0.0,8.1,,0,48581,4.32,7874.8,,c0eebb6,GRADE=1ghz TOP_TRUNK=1,whole sign-off with --record (layout of aadf6f7),12-speed-grade-1-ghz.rst
r27,ischia_slice,3_place,19.7,0.0,1.5,,,23805,10.6,4161.1,55.5,d0b306d,,release 1.3's RTL; empty build folder,14-starved-miss-and-ring-reset.rst
r27,ischia_slice,4_cts,4.8,0.0,6.1,,,24930,12.7,4277.8,56.1,d0b306d,,,
r27,ischia_slice,final,14.4,0.0,5.9,,0,25252,13.72,4325.8,56.4,d0b306d,,whole sign-off with --record,14-starved-miss-and-ring-reset.rst
r28,ischia_slice,3_place,6.1,0.0,0.6,,,23672,14.1,4222.6,55.8,d0b306d,GRADE=1ghz,release 1.3's RTL; empty build folder,14-starved-miss-and-ring-reset.rst
r28,ischia_slice,4_cts,-9.0,-91.6,6.0,,,25004,16.9,4465.8,57.1,d0b306d,GRADE=1ghz,,
r28,ischia_slice,final,11.1,0.0,5.0,,0,25358,16.91,4504.1,57.4,d0b306d,GRADE=1ghz,whole sign-off with --record,14-starved-miss-and-ring-reset.rst
r27,ischia_tl15,3_place,109.1,0.0,-6.2,,,44973,0.0,7664.6,78.1,d0b306d,TOP_TRUNK=1,release 1.3's RTL,14-starved-miss-and-ring-reset.rst
r27,ischia_tl15,4_cts,13.9,0.0,10.0,,,47875,1.4,8060.3,78.3,738e640,TOP_TRUNK=1,leaves padded to 194.4 ps,
r28,ischia_tl15,3_place,125.2,0.0,-5.5,,,44777,0.9,7582.4,78.1,d0b306d,GRADE=1ghz TOP_TRUNK=1,release 1.3's RTL,14-starved-miss-and-ring-reset.rst
r28,ischia_tl15,4_cts,0.0,0.0,10.0,,,46442,2.4,7711.3,78.1,738e640,GRADE=1ghz TOP_TRUNK=1,leaves padded to 191.7 ps,
r27,ischia_tl15,final,68.8,0.0,13.1,,0,49177,,8189.7,78.4,bc2b07c,TOP_TRUNK=1 TOP_ECO=1,whole sign-off with --record; ECO at 16 ps hold margin,14-starved-miss-and-ring-reset.rst
r28,ischia_tl15,final,13.7,0.0,7.9,,0,48062,,7854.0,78.2,af62719,GRADE=1ghz TOP_TRUNK=1 TOP_ECO=1,whole sign-off with --record; ECO at 16 ps hold margin,14-starved-miss-and-ring-reset.rst
