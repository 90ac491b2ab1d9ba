run,level,stage reached,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,slvt_pct,record
engine_synth_empty_adders,mlsd_engine_partition,synthesis,48014,,,,,,6376,,,engine_partition_first_synthesis.rst
engine_synth_stock_adders,mlsd_engine_partition,synthesis,46836,,,,,,6066,,,engine_partition_first_synthesis.rst
engine_place_1,mlsd_engine_partition,global placement,47888,101.2,0,not run,0.10,not run,6766,54.2,22.8,engine_partition_placement.rst
engine_place_2,mlsd_engine_partition,global placement,46040,114.9,0,not run,0.10,not run,,,,engine_partition_placement.rst
engine_place_3,mlsd_engine_partition,global placement,47225,54.5,0,not run,0.10,not run,6708,53.7,22.5,engine_partition_placement.rst
engine_place_4,mlsd_engine_partition,scan stitch (crash in repair_design),,,,not run,0.10,not run,,,,engine_partition_placement.rst
engine_place_5,mlsd_engine_partition,global placement,49263,31.5,0,not run,0.10,not run,6894,55.2,27.5,engine_partition_placement.rst
distributor_synth_1,mlsd_distributor,synthesis,9191,,,,,,2528,,,
distributor_place_1,mlsd_distributor,global placement,10106,-3.8,-9.9,not run,0.10,not run,2717,55.1,19.2,
distributor_place_2,mlsd_distributor,global placement,10394,-9.3,-67.2,not run,0.10,not run,2737,55.5,20.7,
top_synth_1,mlsd_top,synthesis,9220,,,,,,1922,,,
top_synth_2,mlsd_top,synthesis,9303,,,,,,1924,,,
top_place_1,mlsd_top,global placement,16346,-84.3,-220.6,not run,0.10,not run,57256,67.7,7.4,top_placement.rst
top_place_2,mlsd_top,global placement,16346,8.0,0,not run,0.10,not run,57243,67.7,7.4,top_placement.rst
top_place_3,mlsd_top,global placement,17241,4.7,0,not run,0.10,not run,57344,67.8,6.0,top_placement.rst
engine_cts_1,mlsd_engine_partition,clock tree and repair (placement estimate),50606,10.4,0,10.0,not run,not run,7082,59,26.8,engine_partition_clock_tree.rst
engine_route_1,mlsd_engine_partition,GDS and sign-off,50673,-2270.4,-17890,1.4,0,0,7088,59,26.8,engine_partition_route.rst
engine_route_2,mlsd_engine_partition,GDS and sign-off,50929,-2266.6,-17880,7.1,0,0,7108,59,26.6,engine_partition_route.rst
engine_route_2,mlsd_engine_partition,sign-off,49454,2.0,0,8.8,0,0 (router),6714,59.2,27.4,partitions_signoff.rst
distributor_route_1,mlsd_distributor,sign-off,8850,14.0,0,12.9,0,0 (router),1416,,,partitions_signoff.rst
distributor_route_2,mlsd_distributor,sign-off,9385,14.5,0,12.1,0,0 (router),1424,62.1,19.9,top_signoff.rst
engine_route_2,mlsd_engine_partition,sign-off (frozen RTL),47474,2.0,0,8.8,0,0 (router),6714,59.2,27.4,top_signoff.rst
top_route_1,mlsd_top,GDS and sign-off,,4.6 (flow),0,7.3 (flow),0,10 (router),,69,4.6,top_signoff.rst
engine_route_3,mlsd_engine_partition,sign-off (closing build),47474,41.0,0,4.8,0,0 (router),6720,59.3,27.4,signoff.csv
distributor_route_3,mlsd_distributor,sign-off (closing build),9385,18.5,0,11.1,0,0 (router),1413,61.9,20.2,signoff.csv
top_route_2,mlsd_top,global route and repair (closing build),,-432 (flow),-51869 (flow),,0,not run,,69,,top_crossing.rst
engine_route_4,mlsd_engine_partition,sign-off (second closing build),47474,29.2,0,3.2,0,0 (router),6720,59.3,27.4,partitions_signoff.rst
distributor_route_4,mlsd_distributor,sign-off (second closing build),9385,10.0,0,10.3,0,0 (router),1400,61.6,20.6,partitions_signoff.rst
top_gr_3,mlsd_top,global route (work folder: rows 24 um from the halo),,-941 (flow),-5414 (flow),-333 (flow),32,not run,,,,top_crossing.rst
top_gr_4,mlsd_top,global route and repair (work folder: east scan pins; no arm rows; adjustment 0),,31 (flow),0,15 (flow),0,not run,,,,top_crossing.rst
top_route_3,mlsd_top,GDS (second closing build; far registers at the mean),,24.5 (flow),0,9.7 (flow),0,0 (router),,69,,top_clock_tree.rst
top_route_4,mlsd_top,sign-off OPEN (second closing build; drc on the 'tool:' row only),9295,39.0,0,7.4,0,0 (router); 2120 M4.W.3 (tool row),1724,69,3.9,top_crossing.rst
top_route_5,mlsd_top,sign-off FAIL (third pass: partitions' corrected views; clock slew 63.0 ps at TT; mutants void: bench edit in progress),9295,21.8,0,9.3,0,0 (router); 2120 M4.W.3 (tool row),,69,3.9,top_crossing.rst
top_route_6,mlsd_top,sign-off void (far registers' own buffers; run started before the engine partition's own run ended),9295,27.1,0,2.4,0,0 (router); 2120 M4.W.3 (tool row),1722,69,,top_clock_tree.rst
top_route_7,mlsd_top,sign-off OPEN (third closing build; drc on the 'tool:' row only; flat hold -17.1 ps on one path),9295,41.7,0,1.7,0,0 (router); 2120 M4.W.3 (tool row),1738,69,3.8,top_crossing.rst
top_route_8,mlsd_top,sign-off OPEN (closing build: make signoff in an empty folder; drc on the 'tool:' row only; flat timing PASS),9295,6.7,0,12.1,0,0 (router); 2120 M4.W.3 (tool row),1747,69,3.7,top_crossing.rst
engine_route_5,mlsd_engine_partition,sign-off PASS (closing build: make signoff in an empty folder; same databases as engine_route_4),47474,29.2,0,3.2,0,0 (router),6720,59.3,27.4,partitions_signoff.rst
distributor_route_5,mlsd_distributor,sign-off PASS (closing build: make signoff in an empty folder; same databases as distributor_route_4),9385,10.0,0,10.3,0,0 (router),1400,61.6,20.6,partitions_signoff.rst
engine_route_6,mlsd_engine_partition,sign-off OPEN on the die area goal only (release 1.1 clean build at b7e462c),51998,28.1,0,4.1,0,0 (router),7319,57.0,28.8,release_1_1.rst
distributor_route_6,mlsd_distributor,sign-off PASS (release 1.1 clean build at b7e462c),9217,7.8,0,11.7,0,0 (router),1381,57.0,24.5,release_1_1.rst
top_route_9,mlsd_top,detailed routing stopped after 22 iterations at 8 violations beside the sensor (release 1.1 clean build at b7e462c),,,,,0,8 (router),,,,release_1_1.rst
top_route_10,mlsd_top,detailed routing stopped after 9 iterations at 135 violations beside the sensor (copies' edge strips blocked; rebuilt on the release 1.1 build's partitions),,,,,0,135 (router),,,,release_1_1.rst
top_route_11,mlsd_top,routed and finished; sign-off timing groups only (sensor obstruction rounded inward; rebuilt on the release 1.1 build's partitions),12008,-14.9,-124,10.3,0,0 (router),,,3.8,release_1_1.rst
engine_route_7,mlsd_engine_partition,sign-off OPEN on the die area goal only (release 1.1 build; netlist identical to engine_route_6),51998,28.1,0,4.1,0,0 (router),7319,57.0,28.8,release_1_1.rst
distributor_route_7,mlsd_distributor,sign-off PASS (release 1.1 build; SRAM clock buffers BUFx4f; clock skew 48.7 ps),9217,15.8,0,10.6,0,0 (router),1383,57.0,24.4,release_1_1.rst
top_route_12,mlsd_top,sign-off FAIL on one slew pin at 331 ps (release 1.1 build at 784a79b; timing repair without partition output buffers),,13.3,0,11.7,0,0 (router),1737,,,release_1_1.rst
top_route_13,mlsd_top,sign-off OPEN on the drc 'tool:' row; levels and the die area goal (release 1.1 build at 293caf0),11830,13.7,0,11.7,0,0 (router),1738,,3.9,release_1_1.rst
engine_route_8,mlsd_engine_partition,sign-off PASS (release 1.2 build; port buffers),51998,21.0,0,3.9,0,0 (router),7323,57.1,28.8,release_1_2.rst
distributor_route_8,mlsd_distributor,sign-off PASS (release 1.2 build; port buffers; second finish and sign-off at 58715bc),9217,10.2,0,11.4,0,0 (router),1406,57.5,24.0,release_1_2.rst
top_route_14,mlsd_top,timing repair stopped on DRT-1231 (release 1.2 build at 9170c0c and efd7693),,,,,,,,,,release_1_2.rst
top_route_15,mlsd_top,sign-off OPEN on the drc 'tool:' row only (release 1.2 build at daa1823; registered reorder grant),11431,25.1,0,10.0,0,0 (router),1710,,5.9,release_1_2.rst
distributor_release13_1,mlsd_distributor,sign-off FAIL on bench/gatesim/coverage/mutants alone (release 1.3 first attempt at 6bc497d; no +metal_revision in the partition's design file),9217,7.2,0,11.0,0,0 (router),1421,57.8,,release_1_3.rst
engine_release13,mlsd_engine_partition,sign-off PASS (release 1.3 build at 6d10381; 39 spare clusters),51998,11.9,0,3.6,0,0 (router),7419,57.8,28.8,release_1_3.rst
distributor_release13,mlsd_distributor,sign-off PASS (release 1.3 build at 6d10381; 8 spare clusters),9217,7.2,0,11.0,0,0 (router),1421,57.8,24.1,release_1_3.rst
top_release13,mlsd_top,sign-off OPEN on the drc 'tool:' row only (release 1.3 build at 6d10381; 15 spare clusters; metal revision 0),9339,29.6,0,8.7,0,0 (router),1767,,5.5,release_1_3.rst
top_metal_revision_1,mlsd_top,sign-off FAIL on record alone (no row yet) with drc open; frozen PASS (metal revision 1 on a copy of the release 1.3 top),9339,29.6,0,8.7,0,0 (router),1767,,,metal_revision_1.rst
engine_release13_3,mlsd_engine_partition,sign-off PASS (release 1.3 third build at 430df3b; the same figures as at 6d10381),51998,11.9,0,3.6,0,0 (router),7419,57.8,28.8,release_1_3.rst
distributor_release13_3,mlsd_distributor,sign-off PASS (release 1.3 third build at 430df3b; the same figures as at 6d10381),9217,7.2,0,11.0,0,0 (router),1421,57.8,24.1,release_1_3.rst
top_release13_3,mlsd_top,sign-off OPEN on the drc 'tool:' row only (release 1.3 third build at 430df3b; early register buffered; clk skew 132.9 ps),9339,23.0,0,11.4,0,0 (router),1766,,5.5,release_1_3.rst
top_metal_revision_1_3,mlsd_top,sign-off OPEN on the drc 'tool:' row only; frozen PASS (metal revision 1 on a copy of the third release 1.3 top; rows recorded),9339,23.0,0,11.4,0,0 (router),1766,,,metal_revision_1.rst
engine_release15,mlsd_engine_partition,sign-off PASS (release 1.5 build from 3aabdfb; SRAM clock pins on buffers of their own from 70ac50b),51804,15.1,0,2.0,0,0 (router),7413,57.4,28.2,release_1_5.rst
distributor_release15,mlsd_distributor,sign-off OPEN on the die-area goal alone (release 1.5 build from 3aabdfb; box 44.00 x 124.47 um),11371,16.9,0,10.6,0,0 (router),1726,57.2,20.4,release_1_5.rst
top_release15,mlsd_top,sign-off OPEN on the drc 'tool:' row and levels (release 1.5 build; routed at 7d88bfd with the enable flop buffered on the routed tree; clk skew 131.7 ps),9360,51.9,0,11.3,0,0 (router),1791,,3.8,release_1_5.rst
engine_release15_rebuild,mlsd_engine_partition,sign-off PASS (release 1.5 rebuilt from an empty folder at e353f6e; figures equal the first build's),51804,15.1,0,2.0,0,0 (router),7413,57.4,28.2,release_1_5.rst
distributor_release15_rebuild,mlsd_distributor,sign-off PASS (release 1.5 rebuilt from an empty folder at e353f6e; die-area goal at most 5480 um2),11371,16.9,0,10.6,0,0 (router),1726,57.2,20.4,release_1_5.rst
top_release15_rebuild,mlsd_top,sign-off OPEN on the drc 'tool:' row only (release 1.5 rebuilt from an empty folder at e353f6e; levels PASS; clk skew 131.7 ps),9360,51.9,0,11.3,0,0 (router),1791,,3.8,release_1_5.rst
