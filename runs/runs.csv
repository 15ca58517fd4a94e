run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,cells,record
synth-decoders,synthesis,-80.6,-3519.1,not run,not run,not run,14625.2,not run,55449,synth_decoders.rst
place-1,detailed placement,50.5,0.0,-17.9,not run,not run,15001,46.8,58641,place_1.rst
place-2,detailed placement,33.8,0.0,-13.3,not run,not run,15984,47.0,59644,place_2.rst
