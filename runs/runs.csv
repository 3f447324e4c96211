run,commit,command,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,notes
p01,98d2c9d,make views THREADS=4,dpr_pipe,views,11.3,0.0,10.8,not kept,0,10904.5,72518,start utilization 51.7%; SS clock skew 77 ps and insertion 307 ps; clock-pin slew 244 ps at SS and 192 ps at TT on row registers and memories sharing a leaf
p02,6d12781 + tree script of the run,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,13.5,0.0,11.2,74 over adjusted capacity; 0 over tracks,0,10582.6,68949,start utilization 55.6%; memory clock buffers hung on leaf feed nets after the build (not kept): SS skew 32.6 ps and slew 88.8 ps at the memory buffers
p03,c0987b3,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,30.9,0.0,12.5,56 over adjusted capacity; 0 over tracks,0,10530.3,67565,memory clock buffers before the build and root at the pin: SS skew 19.8 ps and insertion 241 ps; clock-pin slew 48.4 ps at SS and 38.9 ps at TT; 1336 hold buffers
t01,4f15e88,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 route,chixoy_dpr,global route (detailed route refused),-305.9,-36578.2,0.4,2 tracks on 4 gcell edges,not run,9431.8,69845,views of p03: aspect 1.259; 1022 M6 pins of the copies off track (DRT-0073)
t02,4d26e8d,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 cts,chixoy_dpr,cts,-103.3,-1294.3,-25.1,not run,not run,8038.5,52289,root branches balanced: 538 to 561 ps at SS (were 400 to 620)
t03,89e9d43,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 cts,chixoy_dpr,cts,-8.0,-21.5,-3.0,not run,not run,8055.3,52449,scan paths out of func setup at the partitions; chains end on a spine flop; early sign-off on place.def passes
p04,513060d,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,22.2,0.0,12.7,106 over adjusted capacity; 0 over tracks,0,10536.0,68019,M5 straps at 2.7 um: sign-off IR drop VDD 2.195% to 1.040% (limit 1.0) and VSS passes; SS skew 15.9 ps; clock-pin slew 47.4 ps at SS; RTL changed since p03
p05,8d55136,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,20.7,0.0,12.2,326 edges over adjusted capacity; all with free tracks,0,10684.2,69108,new floorplan 133.1 x 198.7 um (start utilization 55.8%); RTL with the new fetch; SS skew 15.7 ps; clock-pin slew 50.7 ps at SS; views and final files of this run are the first of this outline
