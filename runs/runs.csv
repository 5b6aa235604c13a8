run,level,netlist,floorplan,outline_um,utilization_pct,spine_um,setup_wns_ps,setup_tns_ps,hold_wns_ps,cells,slvt_pct,flow_s,record
slice-1,mgb_slice,scratch stub (12200 cells),first,101.952 x 99.360,55.7,,-24.8,-143.3,17.5,15126,2.0,15,
slice-2,mgb_slice,synthesis of 20-chain RTL,core equal to die,105.408 x 103.680,55.7,,46.5,0.0,18.8,18020,1.0,15,slice_grid.rst
slice-3,mgb_slice,synthesis of 20-chain RTL,core margin and final grid,107.136 x 103.680,55.9,,47.0,0.0,19.2,18061,1.3,8,slice_grid.rst
slice-4,mgb_slice,synthesis of 24-chain RTL,core margin and final grid,107.136 x 108.000,55.8,,31.5,0.0,16.7,19123,0.8,8,
top-1,hollow_mgb,synthesis of 20-chain RTL,chains in vertical strips,535.680 x 250.560,,34.56,-89.0,-535.7,20.4,35583,5.4,18,top_scan_ports.rst
top-2,hollow_mgb,synthesis of 20-chain RTL,chains in strips toward the port edge,535.680 x 250.560,,34.56,-67.9,-489.7,20.4,35583,5.6,7,top_scan_ports.rst
top-3,hollow_mgb,synthesis of 20-chain RTL,core margin and register port fence,539.136 x 250.560,,34.56,-92.1,-1185.6,21.7,35762,5.1,15,top_scan_ports.rst
top-4,hollow_mgb,synthesis of 24-chain RTL,core margin and register port fence,539.136 x 259.200,,34.56,-4503.6,-16716.2,5.5,36182,13.6,13,top_scan_ports.rst
top-5,hollow_mgb,synthesis of 24-chain RTL with own scan ports out of func timing,core margin and register port fence,539.136 x 259.200,,34.56,-4486.6,-8954.1,6.4,35997,9.5,13,top_scan_ports.rst
