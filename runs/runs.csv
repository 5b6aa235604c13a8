run,level,stage,netlist,floorplan,outline_um,utilization_pct,spine_um,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,slvt_pct,flow_s,record
slice-1,mgb_slice,placed,scratch stub (12200 cells),first,101.952 x 99.360,55.7,,-24.8,-143.3,17.5,,,,15126,2.0,15,
slice-2,mgb_slice,placed,synthesis of 20-chain RTL,core equal to die,105.408 x 103.680,55.7,,46.5,0.0,18.8,,,,18020,1.0,15,slice_grid.rst
slice-3,mgb_slice,placed,synthesis of 20-chain RTL,core margin and final grid,107.136 x 103.680,55.9,,47.0,0.0,19.2,,,,18061,1.3,8,slice_grid.rst
slice-4,mgb_slice,placed,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,31.5,0.0,16.7,,,,19123,0.8,8,
top-1,hollow_mgb,placed,synthesis of 20-chain RTL,chains in vertical strips,535.680 x 250.560,,34.56,-89.0,-535.7,20.4,,,,35583,5.4,18,top_scan_ports.rst
top-2,hollow_mgb,placed,synthesis of 20-chain RTL,chains in strips toward the port edge,535.680 x 250.560,,34.56,-67.9,-489.7,20.4,,,,35583,5.6,7,top_scan_ports.rst
top-3,hollow_mgb,placed,synthesis of 20-chain RTL,core margin and register port fence,539.136 x 250.560,,34.56,-92.1,-1185.6,21.7,,,,35762,5.1,15,top_scan_ports.rst
top-4,hollow_mgb,placed,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,-4503.6,-16716.2,5.5,,,,36182,13.6,13,top_scan_ports.rst
top-5,hollow_mgb,placed,synthesis of 24-chain RTL with own scan ports out of func timing,core margin and register port fence,539.136 x 259.200,,34.56,-4486.6,-8954.1,6.4,,,,35997,9.5,13,top_scan_ports.rst
slice-5,mgb_slice,clock tree,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,-3.4,-3.4,6.9,,,7218,,0.8,9,slice_clock_tree.rst
slice-6,mgb_slice,clock tree,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,15.7,0.0,6.4,,,7186,,0.8,10,slice_clock_tree.rst
slice-7,mgb_slice,routed,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,22.5,0.0,6.0,0,0,7293,22244,0.4,34,slice_clock_tree.rst
slice-8,mgb_slice,routed,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,19.5,0.0,8.8,0,0,7365,23211,0.5,40,slice_clock_tree.rst
top-6,hollow_mgb,clock tree,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,-76.7,-434.4,-25.2,,,103084,43274,10.4,20,top_clock_trunk.rst
top-7,hollow_mgb,clock tree,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,26.3,0.0,5.0,,,102643,39694,10.3,13,top_clock_trunk.rst
top-8,hollow_mgb,routed,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,55.5,0.0,6.0,14,0,,47641,7.3,63,top_clock_trunk.rst
top-9,hollow_mgb,routed,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,63.1,0.0,3.6,12,0,103381,44573,7.5,75,top_clock_trunk.rst
ir-1,mgb_slice,power and IR fed by the first top mesh,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,,,,,,,,,,ir_drop.rst
ir-2,hollow_mgb,power and IR on the first mesh,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,,,,,,,,,,ir_drop.rst
top-10,hollow_mgb,routed,synthesis of 24-chain RTL,scan ports west and 6.25 um bump mesh,539.136 x 259.200,,34.56,57.7,0.0,11.7,31,0,103449,45114,8.0,74,ir_drop.rst
ir-3,mgb_slice,power and IR fed by the top-10 mesh,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,,,,,,,,,,ir_drop.rst
ir-4,hollow_mgb,power and IR on the top-10 mesh,synthesis of 24-chain RTL,scan ports west and 6.25 um bump mesh,539.136 x 259.200,,34.56,,,,,,,,,,ir_drop.rst
top-11,hollow_mgb,routed,synthesis of 24-chain RTL,scan ports west and mesh 2 um from the port strips,539.136 x 259.200,,34.56,55.9,0.0,6.1,21,0,103618,46640,7.1,65,ir_drop.rst
ir-5,mgb_slice,power and IR fed by the top-11 mesh,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,,,,,,,,,,ir_drop.rst
ir-6,hollow_mgb,power and IR on the top-11 mesh,synthesis of 24-chain RTL,scan ports west and mesh 2 um from the port strips,539.136 x 259.200,,34.56,,,,,,,,,,ir_drop.rst
slice-9,mgb_slice,routed,synthesis of 24-chain RTL,core margin and final grid (eight layout threads),107.136 x 108.000,55.8,,19.5,0.0,8.8,0,0,7365,23211,0.5,,synchronizer_placement.rst
top-12,hollow_mgb,routed,synthesis of 24-chain RTL,synchronizers placed together at the floorplan,539.136 x 259.200,,34.56,51.6,0.0,6.0,10,0,103623,48104,6.3,,synchronizer_placement.rst
gr-1,hollow_mgb,global route,synthesis of 24-chain RTL,outer 2.16 um of the spine band kept free of cells,539.136 x 259.200,,34.56,46.0,0.0,10.4,12,,,47724,,,top_global_route.rst
gr-2,hollow_mgb,global route,synthesis of 24-chain RTL,key compare column 3.456 um wider,542.592 x 259.200,,34.56,29.9,0.0,-6.3,29,,,46475,,,top_global_route.rst
gr-3,hollow_mgb,global route,synthesis of 24-chain RTL,routability-driven global placement,539.136 x 259.200,,34.56,40.4,0.0,10.5,10,,,48104,,,top_global_route.rst
gr-4,hollow_mgb,global route,synthesis of 24-chain RTL,outer 6.48 um of the spine band kept free of cells,539.136 x 259.200,,34.56,52.4,0.0,10.1,20,,,,,,top_global_route.rst
gr-5,hollow_mgb,global route,synthesis of 24-chain RTL,outer 8.64 um of the spine band kept free of cells,539.136 x 259.200,,34.56,12.8,0.0,5.0,10,,,,,,top_global_route.rst
gr-6,hollow_mgb,global route,synthesis of 24-chain RTL,outer 6.48 um kept free and compare column 3.456 um wider,542.592 x 259.200,,34.56,30.6,0.0,11.3,15,,,,,,top_global_route.rst
slice-10,mgb_slice,routed,synthesis of 24-chain RTL,M7 pins every 2.16 um a pair for the power virus,107.136 x 108.000,55.8,,14.1,0.0,8.5,2,0,7365,23302,0.9,,ir_drop.rst
top-13a,hollow_mgb,routed,synthesis of 24-chain RTL,M6 at 5.4 um over the top's cells and M8 and M9 2.0 um wide,539.136 x 259.200,,34.56,42.4,0.0,6.4,41,2,,47789,7.1,,ir_drop.rst
top-13,hollow_mgb,routed,synthesis of 24-chain RTL,M6 at 5.4 um over the top's cells and M9 2.0 um wide,539.136 x 259.200,,34.56,45.7,0.0,11.7,22,0,103305,42171,7.3,,ir_drop.rst
top-13c,hollow_mgb,routed,synthesis of 24-chain RTL,M6 at 10.8 um and M5 0.216 um over the top's cells and M9 2.0 um wide,539.136 x 259.200,,34.56,43.4,0.0,9.1,54,0,103591,45405,7.3,,ir_drop.rst
slice-10e,mgb_slice,ECO routed,synthesis of the release 1.1 RTL,ECO of slice-10 (release 1.1),107.136 x 108.000,55.8,,8.6,0.0,8.3,,0,,,0.8,,release_1_1_eco.rst
top-13e,hollow_mgb,ECO routed,synthesis of the release 1.1 RTL,ECO of top-13 with slice-10e views (release 1.1),539.136 x 259.200,,34.56,17.8,0.0,9.7,,0,,,10.2,,release_1_1_eco.rst
slice-r2-0,mgb_slice,routed,synthesis of the release 2.0 RTL,release 1.0 scripts,107.136 x 108.000,56.0,,9.0,0.0,6.4,0,0,7451,24056,0.3,,top_global_route.rst
top-r2-0,hollow_mgb,routed,synthesis of the release 2.0 RTL,release 1.0 scripts with slice-r2-0 views,539.136 x 259.200,,34.56,46.9,0.0,5.7,19,0,103766,48510,6.0,,top_global_route.rst
top-r2-1,hollow_mgb,routed,synthesis of the release 2.0 RTL,ingress column grid (M5 at 2.7 um and a second M7 pair) and clock buffers within 25 um of the VDD bumps,539.136 x 259.200,,34.56,26.8,0.0,8.7,16,0,,,,,top_global_route.rst
top-r2-2,hollow_mgb,routed,synthesis of the release 2.0 RTL,top-r2-1 with the band sized from its free tracks up to the outline goal,539.136 x 261.360,,36.72,37.7,0.0,8.9,47,,,,,,top_global_route.rst
top-r2-3,hollow_mgb,routed,synthesis of the release 2.0 RTL,top-r2-2 with the rows of the band's outer 6.48 um cut over the slice columns,539.136 x 261.360,,36.72,25.9,0.0,5.0,24,0,103839,50541,7.1,,top_global_route.rst
top-r2-4,hollow_mgb,routed,synthesis of the release 2.0 RTL,band rows cut and the outline's room to the compare column (+8.64 um),547.776 x 257.040,,32.40,21.6,0.0,6.6,9,,,,,,top_global_route.rst
slice-r2-1,mgb_slice,routed,synthesis of the release 2.0 RTL,soft blockage west of the template RAM's lower corner,107.136 x 108.000,56.0,,-1.2,,8.1,0,,,,,,top_global_route.rst
slice-r2-2,mgb_slice,routed,synthesis of the release 2.0 RTL with spares,spare groups without the soft blockage,107.136 x 108.000,56.5,,0.0,0.0,7.5,4,,,23606,,,top_global_route.rst
slice-r2-3,mgb_slice,routed,synthesis of the release 2.0 RTL with spares,spare groups and the soft blockage,107.136 x 108.000,56.5,,3.8,0.0,7.7,0,0,7452,23828,0.7,,top_global_route.rst
top-r2-5,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-4 with spares and slice-r2-3 views; design repair over the top at global route,547.776 x 257.040,,32.40,4.5,,4.4,24,,,56890,,,top_global_route.rst
top-r2-6,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-5 with repeaters on the one net over a limit,547.776 x 257.040,,32.40,46.0,0.0,-4.2,20,,,48153,,,top_global_route.rst
top-r2-7,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,band 34.56 um and the compare column 5.184 um wider with the band rows cut,544.320 x 259.200,,34.56,40.2,0.0,5.5,17,0,103928,50295,6.6,,top_global_route.rst
top-r2-8,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-7 with the row under each RAM cut along it,544.320 x 259.200,,34.56,56.6,0.0,5.6,22,0,103798,47459,7.3,,top_global_route.rst
top-r2-9,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-7 with the bay covered along its free columns and the band on one line of groups,544.320 x 259.200,,34.56,39.5,0.0,9.3,52,0,,,,,release_2_0_timing.rst
top-r2-10,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-9 with no group east of the key RAMs at the band's height,544.320 x 259.200,,34.56,37.4,0.0,7.7,17,0,,,,,release_2_0_timing.rst
slice-r2-4,mgb_slice,routed,synthesis of the release 2.0 RTL with spares,slice-r2-3 with hold repair keeping the setup margin and the scan-enable slew check,107.136 x 108.000,56.6,,11.3,0.0,8.7,0,0,,24069,0.1,,release_2_0_timing.rst
slice-r2-5,mgb_slice,routed,synthesis of the release 2.0 RTL with spares,slice-r2-4 with a setup margin of 20 ps,107.136 x 108.000,56.6,,18.2,0.0,3.7,1,0,,,,,release_2_0_timing.rst
slice-r2-6,mgb_slice,routed,synthesis of the release 2.0 RTL with spares,slice-r2-5 with the soft blockage 10 to 26 um west of the template RAM,107.136 x 108.000,56.6,,17.1,0.0,3.3,0,0,,,,,release_2_0_timing.rst
top-r2-11,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-10 with the rows under the RAMs cut and slice-r2-6 views,544.320 x 259.200,,34.56,33.2,0.0,5.7,11,0,,,,,release_2_0_timing.rst
slice-r2-7,mgb_slice,routed,synthesis of the release 2.0 RTL with spares,slice-r2-6 with the limit check at 85% of the slew limit,107.136 x 108.000,56.6,,17.1,0.0,3.4,0,0,,,,,release_2_0_timing.rst
top-r2-12,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-11 with the limit check at 85% of the slew limit,544.320 x 259.200,,34.56,27.3,0.0,5.5,18,0,,,,,release_2_0_timing.rst
top-r2-13,hollow_mgb,routed,synthesis of the release 2.0 RTL with spares,top-r2-12 with slice-r2-7 views (release run rel20-1),544.320 x 259.200,,34.56,37.9,0.0,2.6,16,0,,47053,7.9,,release_2_0.rst
eco-slice-1,mgb_slice,eco routed,synthesis of the release 2.1 RTL (count and equivalence),release 2.0 rebuilt from 070be43 (base layers as committed) with 12 spare cells connected and 30 nets routed,107.136 x 108.000,56.6,,17.1,0.0,3.4,,0,,,,,release_2_1.rst
eco-top-1,hollow_mgb,eco routed,synthesis of the release 2.1 RTL (count and equivalence),release 2.0 rebuilt from 070be43 (base layers as committed) with 5 spare cells connected and 12 nets routed and eco-slice-1 views (release run rel21-1),544.320 x 259.200,,34.56,37.7,0.0,4.7,,0,,,,,release_2_1.rst
slice-r3-1,mgb_slice,routed,synthesis of the release 2.1 RTL (folded),release 2.0 floorplan; tree from BUFx4f BUFx6f BUFx12f sized by load; hold repair without padding,107.136 x 108.000,56.6,,22.6,,2.7,,,,23355,0.8,,release_3_0_power.rst
slice-r3-2,mgb_slice,routed,synthesis of the release 2.1 RTL (folded),slice-r3-1 with setup repair on failing paths at global routing,107.136 x 108.000,56.6,,19.6,,3.6,,,,23352,0.4,,release_3_0_power.rst
slice-r3-3,mgb_slice,routed,synthesis of the release 2.1 RTL (folded),slice-r3-2 with sink clusters of 40 within 60 um and power recovery at 15 ps,107.136 x 108.000,56.6,,17.3,,-0.6,,,,23217,0.8,,release_3_0_power.rst
slice-r3-3b,mgb_slice,routed,synthesis of the release 2.1 RTL (folded),slice-r3-2 with sink clusters of 30,107.136 x 108.000,56.6,,16.9,,8.1,,,,23784,1.1,,release_3_0_power.rst
slice-r3-4,mgb_slice,routed,synthesis of the release 2.1 RTL (folded),slice-r3-2 with the hold buffer cut at 15 ps and scan inputs at 20 ps,107.136 x 108.000,56.6,,24.1,,3.8,0,,,23279,0.4,,release_3_0_power.rst
top-r3-1,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),release 2.0 floorplan; hold repair without padding; top tree from BUFx4f BUFx6f BUFx12f; slice-r3-1 views,544.320 x 259.200,,34.56,25.9,,4.2,,,,44079,6.5,,release_3_0_power.rst
top-r3-2,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-1 with the trunk on the mean gap and setup repair on failing paths; slice-r3-2 views,544.320 x 259.200,,34.56,22.2,,-2.6,,,,40785,7.1,,release_3_0_power.rst
top-r3-3,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-2 with the top tree from BUFx12f alone,544.320 x 259.200,,34.56,36.3,,0.6,,,,40714,7.8,,release_3_0_power.rst
top-r3-5,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-3 with the hold buffer cut at 15 ps and a setup margin of 35 ps; slice-r3-4 views,544.320 x 259.200,,34.56,62.7,,3.5,,,,40520,9.5,,release_3_0_power.rst
top-r3-6,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-5 with a hold margin of 14 ps and the cut at 20 ps,544.320 x 259.200,,34.56,48.0,,8.1,,,,43227,7.8,,release_3_0_power.rst
top-r3-6b,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-6 with the spine repeaters sized for the cycle; views of a slice whose hold repair left 17 ps of setup,544.320 x 259.200,,34.56,35.9,,-4.2,,,,39807,8.2,,release_3_0_power.rst
top-r3-7,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-6b with slice-r3-4 views and quiet inputs at 40 ps,544.320 x 259.200,,34.56,47.3,,9.7,18,,,43268,7.8,,release_3_0_power.rst
slice-r3-5,mgb_slice,routed,synthesis with the header pairs (muxes from OAI22x1),release 3.0 flow,108.864 x 108.000,56.3,,16.4,,2.6,,0,,22938,1.1,,release_3_0_power.rst
slice-r3-6,mgb_slice,routed,synthesis with the walk and template pair alone,release 3.0 flow,108.864 x 108.000,56.0,,17.9,,3.6,,0,,23583,1.2,,release_3_0_power.rst
slice-r3-7,mgb_slice,routed,synthesis with the header pairs (AOI22xp5 and OAI22xp5 allowed),release 3.0 flow,105.408 x 108.000,56.8,,13.5,,2.9,,0,,23510,0.8,,release_3_0_power.rst
slice-r3-7b,mgb_slice,routed,as slice-r3-7,slice-r3-7 with hold buffers made faster at global routing to 26 ps of setup,105.408 x 108.000,56.8,,17.4,,3.4,,0,,23510,1.0,,release_3_0_power.rst
slice-r3-7c,mgb_slice,routed,as slice-r3-7,slice-r3-7b with a hold margin of 13 ps,105.408 x 108.000,56.8,,20.0,-3.1,-2.4,,,,24503,0.8,,release_3_0_power.rst
slice-r3-7d,mgb_slice,routed,as slice-r3-7,slice-r3-7b with the hold buffer balance after routing (24 ps setup and 7 ps hold),105.408 x 108.000,56.8,,23.4,,3.4,,0,,23510,1.0,,release_3_0_power.rst
slice-r3-7e,mgb_slice,routed,as slice-r3-7,slice-r3-7d with the hold buffer cut at 20 ps,105.408 x 108.000,56.8,,21.4,,2.7,,,,23569,0.9,,release_3_0_power.rst
top-r3-8,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-7 flow with slice-r3-7d views,544.320 x 259.200,,34.56,32.1,,9.9,24,0,,40565,8.2,,release_3_0_power.rst
top-r3-8b,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-8 with copy_ready among the slice's quiet inputs,544.320 x 259.200,,34.56,19.0,,7.9,,,,40588,8.2,,release_3_0_power.rst
top-r3-8c,hollow_mgb,routed,synthesis of the release 2.1 RTL (folded),top-r3-8 with the hold buffer balance after routing (45 ps setup and 10 ps hold),544.320 x 259.200,,34.56,45.3,,9.9,24,0,,40565,8.3,,release_3_0_power.rst
slice-r3-7f,mgb_slice,routed,as slice-r3-7,slice-r3-7d with one SLVT hold buffer on landing ends under the hold margin at global routing,105.408 x 108.000,56.8,,17.2,,5.2,,0,,23543,1.1,,release_3_0_power.rst
slice-r3-7g,mgb_slice,routed,as slice-r3-7,slice-r3-7d with faster Vt flops on landing ends under the hold floor after routing,105.408 x 108.000,56.8,,23.4,,4.4,,0,,23510,1.0,,release_3_0_power.rst
rel30-4-slice,mgb_slice,routed,synthesis of commit 5e58b05 (header pairs),release run rel30-4,105.408 x 108.000,56.8,,23.4,0.0,4.4,0,0,,23510,1.0,,release_3_0.rst
rel30-4-top,hollow_mgb,routed,synthesis of commit 5e58b05,release run rel30-4 with the slice's views,544.320 x 259.200,,34.56,36.1,0.0,5.3,6,0,,42676,11.7,,release_3_0.rst
top-r3-9,hollow_mgb,routed,synthesis of commit 5e58b05,rel30-4's flow with the spare lines spaced by the group's outline (57 groups),544.320 x 259.200,,34.56,28.1,0.0,5.3,17,0,,40750,12.8,,release_3_0_power.rst
top-r3-9b,hollow_mgb,routed,synthesis of commit 5e58b05,top-r3-9 with the clock gates led by 180 ps at placement and the ingress inputs kept to 24 ps of hold at global routing,544.320 x 259.200,,34.56,47.7,0.0,12.1,20,0,,41803,,,release_3_0_power.rst
top-r3-9c,hollow_mgb,routed,synthesis of commit 5e58b05,top-r3-9b with copy_ready at a quiet margin of 25 ps,544.320 x 259.200,,34.56,46.9,0.0,12.1,20,0,,41795,10.4,,release_3_0_power.rst
slice-r3-8,mgb_slice,routed,synthesis of commit 5e58b05,rel30-4's slice with M5 straps at 2.7 um,105.408 x 108.000,56.8,,23.5,,4.0,1,0,,23582,0.8,,release_3_0_power.rst
top-r3-9d,hollow_mgb,routed,synthesis of commit 5e58b05,top-r3-9c with slice-r3-8's views,544.320 x 259.200,,34.56,43.7,0.0,7.8,13,0,,49393,7.0,,release_3_0_power.rst
rel30-5-slice,mgb_slice,routed,synthesis of commit acd40ff (header pairs),release run rel30-5 (the layout of rel30-4),105.408 x 108.000,56.8,,23.4,0.0,4.4,0,0,,23510,1.0,,release_3_0.rst
rel30-5-top,hollow_mgb,routed,synthesis of commit acd40ff,release run rel30-5 with the slice's views,544.320 x 259.200,,34.56,46.9,0.0,12.1,20,0,,41795,10.4,,release_3_0.rst
top-r3-9e,hollow_mgb,routed,synthesis of commit acd40ff,top-r3-9d with the trunk held to 12 ps of slice lead at FF,544.320 x 259.200,,34.56,49.8,0.0,12.3,7,0,,45578,7.6,,release_3_0_power.rst
top-r3-9f,hollow_mgb,routed,synthesis of commit acd40ff,top-r3-9e with the copy ports out of the hold repair at global routing,544.320 x 259.200,,34.56,46.0,0.0,12.0,7,0,,41311,8.4,,release_3_0_power.rst
slice-se-1,mgb_slice,routed,synthesis of commit 7911084,rel30-5's flow with scan_en timed at global routing and the slice views carrying its arcs,105.408 x 108.000,56.8,,23.3,0.0,4.4,0,0,,23514,1.0,,scan_enable.rst
top-se-1,hollow_mgb,routed,synthesis of commit 7911084,rel30-5's flow with scan_en timed at global routing and slice-se-1's views,544.320 x 259.200,,34.56,31.5,0.0,3.0,10,0,,44724,8.7,,scan_enable.rst
rel30-6-slice,mgb_slice,routed,synthesis of commit 63bd3ee,release run rel30-6 (slice-se-1 with the register swap rule),105.408 x 108.000,56.8,,23.3,0.0,4.4,0,0,,23514,1.0,,scan_enable.rst
rel30-6-top,hollow_mgb,routed,synthesis of commit 63bd3ee,release run rel30-6 with the slice's views,544.320 x 259.200,,34.56,45.3,0.0,9.7,32,0,,42108,10.5,,scan_enable.rst
