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
