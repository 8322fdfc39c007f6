level,stage,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
rfd_decode,synth,1,-12,0,,,,5990,9703,synthesis estimate; 3594 registers
rfd_decode,place,1,121.4,0,-2.9,10% of die over capacity (249% peak),not routed,6515,,queue R0; congestion at queue pins
rfd_decode,place,2,95.2,0,-5.9,0,not routed,6483,,queue MY; ideal clocks
rfd_top,synth,1,-74,,,,,37408,40825,synthesis estimate; 12788 registers; partitions as black boxes with their slow view
