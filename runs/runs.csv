run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,cells,record
synth-decoders,synthesis,-80.6,-3519.1,not run,not run,not run,14625.2,not run,55449,synth_decoders.rst
place-1,detailed placement,50.5,0.0,-17.9,not run,not run,15001,46.8,58641,place_1.rst
place-2,detailed placement,33.8,0.0,-13.3,not run,not run,15984,47.0,59644,place_2.rst
cts-1,clock tree,9.8,0.0,9.6,not run,not run,not kept,not kept,not kept,cts_1.rst
route-1,GDS,10.7,0.0,4.3,452,0,16928,49.8,69420,route_1.rst
route-2,GDS,17.3,0.0,2.9,46,0,16931,49.8,69337,route_2.rst
route-3,GDS,16.7,0.0,2.7,37,0,16902,49.7,69414,route_3.rst
route-4-clock,GDS,13.7,0.0,2.6,33,0,16636,48.9,65782,route_4_clock.rst
route-4-ir,GDS,8.7,0.0,5.2,36,0,17000,50.0,69242,route_4_ir.rst
synth-windows,synthesis,-65.1,-2912.2,not run,not run,not run,16427.5,not run,70208,synth_windows.rst
route-4,GDS,8.6,0.0,-0.2,41,0,19183,50.4,87033,route_4.rst
route-5,GDS,18.1,0.0,10.1,33,0,18800,49.4,82250,route_5.rst
route-6,GDS,17.1,0.0,10.1,39,0,18806,49.5,82615,route_6.rst
route-7,GDS,17.1,0.0,10.1,39,0,18813,49.5,82619,route_7.rst
route-8-hold-cells,GDS,10.8,0.0,9.3,37,0,18711,49.2,81566,route_8_hold_cells.rst
route-8-grt-margin,GDS,17.2,0.0,5.0,39,0,18705,49.2,81478,route_8_hold_cells.rst
route-9,GDS,17.1,0.0,5.2,39,0,18592,48.9,79847,route_9.rst
route-10,GDS,14.9,0.0,5.5,62,0,18572,48.8,79552,route_10.rst
