level,stage,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
rfd_decode,synth,1,-12,0,,,,5990,9703,synthesis estimate; 3594 registers
rfd_decode,place,1,121.4,0,-2.9,10% of die over capacity (249% peak),not routed,6515,,queue R0; congestion at queue pins
rfd_decode,place,2,95.2,0,-5.9,0,not routed,6483,,queue MY; ideal clocks
rfd_top,synth,1,-74,,,,,37408,40825,synthesis estimate; 12788 registers; partitions as black boxes with their slow view
rfd_decode,synth,2,-26,-60,,,,6352,11723,LANES = 5; 4377 registers
rfd_decode,place,3,-36.4,-36.4,-5.9,0,not routed,6952,,LANES = 5; outline 122.958 x 105.84; return register drawn to the banks
rfd_decode,place,4,85.8,0,-5.9,0,not routed,6940,,return register fenced at the pin edge; annealing ahead of the repairs
rfd_decode,place,5,59.6,0,-5.9,0,not routed,6935,13085,rows cut from blocked strips
rfd_decode,place,6,62.0,0,-5.9,0,not routed,6941,13082,clk driven; macro hold checks derated up
rfd_top,synth,2,-41,-3414,,,,39320,41308,LANES = 5 views; 12872 registers; partitions as black boxes
rfd_top,place,1,-152.5,-2213.3,-5.3,0,not routed,66076,,scan ports at 562 ps; rst_n pin 70 um from mc_req_ready
rfd_top,place,2,12.3,0,-5.4,0,not routed,66151,46903,scan ports at 300 ps; rst_n beside mc_req_ready
rfd_top,synth,3,-195,-21352,,,,39248,39765,clk driven; macro hold checks derated up; 12873 registers
rfd_top,place,3,29.8,0,-5.7,0,not routed,65956,45471,rows cut from blocked strips
rfd_top,place,4,19.2,0,-5.8,0,not routed,65903,44774,synthesis 3
rfd_decode,cts,1,18.1,0,-0.6,,not routed,,,tree timed; input register 83 ps after the mean; hold repair at its buffer limit
rfd_decode,cts,2,14.3,0,10.0,,not routed,7253,,tree without timing; SRAM clock buffers at their pin faces; both corners
rfd_decode,route,1,11.3,0,3.6,0,0,,,global route after repair; -43.2 ps before it; detailed route clean
rfd_decode,route,2,11.9,0,10.4,0,0,2907,17232,extracted; WNS slow and hold fast; routed hold repair; ir 0.446% over 0.3%
rfd_decode,route,3,21.4,0,10.5,0,0,3061,18940,extracted; WNS slow and hold fast; strap pairs at rail ends beside the banks; ir 0.281% of 0.3%
rfd_top,place,5,12.4,0,-5.5,0,not routed,65971,,views of the routed partition
rfd_top,cts,1,-62.1,-487.0,-52.9,,,,,one tree with the partitions on it; rst_n to mc_req_ready misses setup and hold
rfd_top,cts,2,-47.8,-246.2,-50.0,,,66496,,register inputs beside failing ports padded for hold
rfd_top,route,1,-44.6,-175.6,-54.8,0,stopped,,,1862 macro pins between M4 tracks
rfd_top,place,6,28.5,0,-5.8,0,not routed,65925,,north partitions and staging macros half a track down and up
rfd_top,cts,3,-59.9,-296.3,-51.0,,,66722,,macros on M4 tracks
rfd_top,route,2,-31.3,-122.1,-47.2,0,0,,,extracted slow; misses only on rst_n to mc_req_ready
rfd_top,place,7,2.3,0,-5.8,0,not routed,,,new partition views; buffers on the ten ports that met logic
rfd_top,cts,4,-101.6,-1521.8,-25.8,,,66541,,partition insertion 431 ps at slow; rst_n port buffered
rfd_top,route,3,-82.8,-487.8,-26.2,0,0,,,extracted slow; sign-off reads -6.5 on u_req_fe.capture_data
rfd_decode,route,4,30.4,0,9.8,0,0,2940,,sign-off figures; ports buffered by the flow; electrical failed only on the stale pending row
rfd_decode,route,5,14.3,0,12.7,0,0,2789.9,15710,sign-off figures; copied clock gates and leaf-ordered scan; 1758 hold cells against 4093
rfd_top,route,4,3.9,0,2.3,0,0,8972.9,55383,sign-off figures on the reworked partition (top flow 730f2bd); failed crossings (scan false path) and ir 4.61% once the partitions' power counted
rfd_top,route,5,-22.8,-74.0,11.8,0,,,,sign-off slack and ir only; M6 pair across each partition's middle: ir 2.59%; rst_n feedthrough padded for hold; MC capture -2.7 behind two delay cells
rfd_top,route,6,-1.1,-2.7,,0,0,,57827,sign-off whole run (top flow 2439af0); feedthrough passes; 5 MC capture inputs -1.1 ps; ir 2.59% / 2.53%
rfd_top,route,7,-0.37,-0.37,3.7,0,0,9225.0,57779,sign-off whole run (top flow 445d4e3); ECO took 48 hold buffers out of MC inputs on placement estimates; mc_req_data[48] -0.37; ir 2.59% / 2.53%
rfd_top,route,8,10.3,0,5.7,0,0,9223.6,57722,sign-off whole run (top flow 3498de1) SIGNOFF PASS; M8 pairs across the partition middles and M9 at 6 um: ir 1.40% / 0.99%; ECO on extraction took 31 hold buffers out
rfd_top_eco,eco,9,15.6,0,5.3,0,0,9223.6,57722,sign-off whole run (ECO flow ea68a74) SIGNOFF PASS 31 checks; rst_n taken off 11 gate pins by wire alone and 3 hold buffers set to lower Vt; frozen: 0 added 0 removed 3 resized 0 moved 11 nets rerouted; ir 1.40% / 0.99%
rfd_top_eco,release,10,15.6,0,5.3,0,0,9223.6,57722,make signoff SIGNOFF_FLAGS=--release in a clean clone of 3828b32: SIGNOFF PASS for rfd_decode (30) rfd_top (31) rfd_top_eco (32) and every own check in 8452 s; layouts byte-identical to the main build; 1.0 stream rebuilt with its released SHA-256
rfd_top_eco,signoff,11,15.6,0,5.3,0,0,9223.6,57722,make signoff in a clean clone of 6e9f865 (corrected bench): SIGNOFF PASS for rfd_decode (30) rfd_top (31) rfd_top_eco (32) and every own check including the twelve bench runs in the team's simulator on 1.0 and 1.1 in 5921 s; streams of both tops byte-identical to the released ones
rfd_decode,route,6,43.1,0,13.3,0,0,2649.4,14422,release 1.2 sign-off whole run (flow ce29f8d) SIGNOFF PASS 29 checks; SLVT tree and gates; SRAM taps by arrival; outputs at 612 ps and -45 ps; 733 hold cells (1758 in 1.1); insertion 220.0 ps at SS; 32.52 mW
rfd_top,route,9,14.1,0,9.3,0,0,8897.2,55049,release 1.2 sign-off whole run (flow ce29f8d) SIGNOFF PASS 30 checks but setup 14.1 ps under 1.1's 15.6: MC request inputs behind two delay cells each; 885 hold cells
rfd_top,route,10,40.2,0,7.8,0,0,9083.8,56913,release 1.2 sign-off whole run (flow 9cb99ac) SIGNOFF PASS 30 checks; hold repair with buffers alone; 1868 hold cells (4698 in 1.1); insertion 339.9 ps at SS; partition pins within 1.8 ps of the balance; 186.79 mW; flat timing passes with every port at or above its budget
rfd_top,route,11,44.6,0,8.5,0,0,8957.6,54784,clock amendment attempt A3 (runs/clock_trials_1.2.rst) sign-off whole run SIGNOFF PASS 30 checks; skew 23.9 ps at SS; capture registers 30.0 to 34.6 ps ahead at SS; staging SRAM inputs 232 hold cells; 186.73 mW; superseded after review R6-1 to R6-6
rfd_top,route,12,35.2,0,4.6,0,0,9003.1,55335,release 1.2 sign-off whole run (flow e4609a8) SIGNOFF PASS 30 checks; tree sized to the register mean after the taps and on the global routes; skew 24.6 ps at SS and 16.4 ps at FF; capture registers 22.6 to 28.0 ps ahead at SS; 1695 hold cells (SRAM inputs 3); 186.88 mW; flat timing passes
rfd_decode,route,7,26.0,0,12.6,0,0,2622.8,14183,release 2.0 candidate (flow 7576afd) whole run rfd_decode_1200 SIGNOFF PASS 29 checks at 0.8333 ns; 36.14 mW with SRAMs at 6.75 mW; drop 0.259/0.273%; at 1.0667 GHz rfd_decode SIGNOFF PASS setup +68.2 ps; 781 hold cells
rfd_top,route,13,110.9,0,5.0,0,0,8954.4,55043,release 2.0 candidate (flow 7576afd) whole run rfd_top SIGNOFF PASS 30 checks at 0.9374 ns; 185.4 mW; 1119 hold cells; skew 31.2 ps at SS; east partition pins 5.4 and 10.3 ps ahead of the balance at SS; flat timing fails on 12 input holds by 0.1 to 1.3 ps
rfd_top,route,14,109.6,0,4.3,0,0,9033.7,55686,release 2.0 candidate (flow dde694c) whole runs rfd_top and rfd_top_1200 SIGNOFF PASS 30 checks (setup +5.5 ps at 0.8333 ns); capture registers held to their window after routing: 22.3 to 26.1 ps ahead at SS and 13.6 to 17.7 ps at FF (35.6 to 39.5 ps at SS before); 1145 hold cells (SRAM inputs 14); skew 32.7 ps at SS; 185.52 and 208.39 mW; flat timing fails on 6 input holds by 0.1 to 0.5 ps
