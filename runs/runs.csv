run,commit,command,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,notes
p01,98d2c9d,make views THREADS=4,dpr_pipe,views,11.3,0.0,10.8,not kept,0,10904.5,72518,start utilization 51.7%; SS clock skew 77 ps and insertion 307 ps; clock-pin slew 244 ps at SS and 192 ps at TT on row registers and memories sharing a leaf
p02,6d12781 + tree script of the run,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,13.5,0.0,11.2,74 over adjusted capacity; 0 over tracks,0,10582.6,68949,start utilization 55.6%; memory clock buffers hung on leaf feed nets after the build (not kept): SS skew 32.6 ps and slew 88.8 ps at the memory buffers
p03,c0987b3,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,30.9,0.0,12.5,56 over adjusted capacity; 0 over tracks,0,10530.3,67565,memory clock buffers before the build and root at the pin: SS skew 19.8 ps and insertion 241 ps; clock-pin slew 48.4 ps at SS and 38.9 ps at TT; 1336 hold buffers
t01,4f15e88,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 route,chixoy_dpr,global route (detailed route refused),-305.9,-36578.2,0.4,2 tracks on 4 gcell edges,not run,9431.8,69845,views of p03: aspect 1.259; 1022 M6 pins of the copies off track (DRT-0073)
t02,4d26e8d,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 cts,chixoy_dpr,cts,-103.3,-1294.3,-25.1,not run,not run,8038.5,52289,root branches balanced: 538 to 561 ps at SS (were 400 to 620)
t03,89e9d43,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 cts,chixoy_dpr,cts,-8.0,-21.5,-3.0,not run,not run,8055.3,52449,scan paths out of func setup at the partitions; chains end on a spine flop; early sign-off on place.def passes
t04,844d4ad,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 eco,chixoy_dpr,eco (final GDS merge fails),-39.7,-204.9,12.2,18 edges over adjusted capacity; all with free tracks,0,9799.4,74750,views of 23:37: 1199 M4 pins of each copy on track; data buffers on the north partition branch
t05,27fec5d,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 eco,chixoy_dpr,eco (final GDS merge fails),0.0,0.0,13.2,12 edges over adjusted capacity; all with free tracks,0,9926.3,76495,clock nets kept as built after the tree
p04,513060d,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,22.2,0.0,12.7,106 over adjusted capacity; 0 over tracks,0,10536.0,68019,M5 straps at 2.7 um: sign-off IR drop VDD 2.195% to 1.040% (limit 1.0) and VSS passes; SS skew 15.9 ps; clock-pin slew 47.4 ps at SS; RTL changed since p03
p05,8d55136,make views LEVEL=dpr_pipe THREADS=8,dpr_pipe,views,20.7,0.0,12.2,326 edges over adjusted capacity; all with free tracks,0,10684.2,69108,new floorplan 133.1 x 198.7 um (start utilization 55.8%); RTL with the new fetch; SS skew 15.7 ps; clock-pin slew 50.7 ps at SS; views and final files of this run are the first of this outline
t06,76dacc2,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 eco,chixoy_dpr,eco (final GDS merge fails),-16.9,-16.9,9.9,134 edges over adjusted capacity; all with free tracks,0,10372.6,78923,views of 23:59 (133.056 x 198.720 um): die 371.520 x 408.240 um; aspect 0.910; 1199 M4 pins of each copy on track
p06,3053a14,make views LEVEL=dpr_pipe THREADS=8 (scratch folder; copied into build/dpr_pipe),dpr_pipe,views,31.1,0.0,12.3,214 edges over adjusted capacity; all with free tracks,0,10615.5,68539,M5 straps of the banks own at 1.35 um: sign-off IR drop VDD 0.60% and VSS 0.52%; SS skew 15.6 ps; clock-pin slew 48.7 ps at SS; views and final files in build/dpr_pipe are from this run
p07,9c0bd3f + constraints reading dpr_pipe.budget.tcl (trial; not kept),make views LEVEL=dpr_pipe THREADS=4 (scratch folder),dpr_pipe,views,-53.3,-29996.1,10.4,85 edges over adjusted capacity; all with free tracks,0,10809.3,69248,top budgets of run t05: phv_valid and phv_last to u_phv_input.ring_count -53.3 ps (8 endpoints); scan_en -27.0 ps (free in the flow only); scan_out -13.7; rst_n to bo_valid -6.4; phv_ready -3.1; cfg -2.2 ps
t07,6608c75,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=8 views,chixoy_dpr,views (GDS merged),-13.1,-1388.6,9.9,98 edges over adjusted capacity; all with free tracks,0,10472.7,81119,spine RTL of f23312e; views of p06 (insertion 206.2 ps); ECO put back the phv1_valid port buffer but held it at BUFx4 (48 ps): 538 endpoints late; GDS holds the four partitions
t08,8ad3865,make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=8 views,chixoy_dpr,views (GDS merged),-1.4,-15.0,9.9,98 edges over adjusted capacity; all with free tracks,0,10462.2,81082,ECO sizes the port buffers (phv1_valid BUFx6f) and its setup repair removes no buffer; final files in build/chixoy_dpr are from this run
t09,8ad3865 + last setup pass (not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=8 views,chixoy_dpr,views (GDS merged),-1.5,-14.1,9.9,98 edges over adjusted capacity; all with free tracks,0,10462.2,81082,a setup pass after the hold repair changed nothing: the repair stops at -0.07 ps on its estimates
t10,8ad3865 + ECO setup margin 5 ps (not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=8 views,chixoy_dpr,views (GDS merged),-1.4,-15.0,9.9,98 edges over adjusted capacity; all with free tracks,0,10462.2,81082,same repair steps as t08; t11 with the margin also on the hold repair gave the same ECO figures (-1.4 / -14.6 ps)
t12,a9524f0 + M5 straps at 5.4 um (scratch folder; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=8 BUILD_DIR=build/chixoy_dpr_t3/scratch views,chixoy_dpr,views (GDS merged),-5.2,-12.2,8.5,23 edges over adjusted capacity; all with free tracks,0,10406.7,80709,sign-off IR now takes each dpr_pipe at 232.5 mW from its own run (964 mW in all): VDD 16.9% and VSS 13.8% at the supply pins of u_pipe2; the top grid over the partitions must carry their current
t13,e775b1a + grid for the partitions' current (scratch folder build/chixoy_dpr_t4),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t4 views,chixoy_dpr,views (GDS merged),0.0,0.0,10.8,28 edges over adjusted capacity; all with free tracks,87,10359.0,79105,M7 pairs over the partitions' middles and M8/M9 meshes of 0.48 um straps at 1.08 um: sign-off IR VDD 16.9% to 2.01% (VSS not finished); sign-off setup passes (t08: -9.2 ps) and hold +10.1 ps; 87 M7 violations at edge pins under the new pairs
t14,e775b1a + t13 grid + hold margin 4 ps (scratch folder; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t4/margin views,chixoy_dpr,views (GDS merged),0.0,0.0,10.7,35 edges over adjusted capacity; all with free tracks,87,10265.0,77530,sign-off setup and hold as t13 (0.0 / +10.0 ps): the margin stays at 10 ps
t15,11ddcea + t13 grid + pins clear of the M7 pairs + M5 at 5.4 um + bumps at 21.7 um (scratch folder build/chixoy_dpr_t4/r4),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t4/r4 views,chixoy_dpr,views (GDS merged),0.0,0.0,8.8,19 edges over adjusted capacity; all with free tracks,0,10367.9,77864,sign-off on its files: IR VDD 1.89% at u_pipe2 with 32 feed points a pad (2.21% with 8) and VSS 2.29% east of the monitor keep-out; setup passes (+16.5 ps on flops; 0.0 at a scan lockup latch) and hold +8.3 ps
t16,d33708c,make views LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=6,chixoy_dpr,views (GDS merged),-0.0,0.0,8.8,19 edges over adjusted capacity; all with free tracks,0,10367.9,77864,committed scripts of t15 plus fill in every row; whole sign-off FAIL on IR VSS 2.28% only (t16_whole_signoff.rst); flat timing passes
t17,2567e65 + keep-out straps (M5 and M7 moved east) + clock-half repeaters + pin-skew uncertainty (scratch folder build/chixoy_dpr_t5; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t5 views,chixoy_dpr,views (GDS merged),3.8,0.0,7.6,all edges with free tracks,0,10690.1,82059,sign-off IR VSS 1.52% (keep-out strip cured) but VDD 2.27% at u_pipe2: the M7 pairs 0.28 um off the partitions' middles; sign-off setup -6.0 ps at phv3_data[8] (3 endpoints) against +3.8 ps in the flow; clock slew 56.2 ps at SS; flat setup -0.22 ps
t18,t17 + double-width trunk clock nets (scratch folder; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t18 views,chixoy_dpr,views (GDS merged),-1.8,-2.6,10.2,all edges with free tracks,0,10684.5,82653,trunk rule cut the spine's mean latency by 19 ps but the partition balance then delayed the branches back and left the spine 13.4 ps early (one delay buffer a step)
t19,2ab40dd + M7 pairs power-first and only M5 moved + hold margin 0 + ECO setup pass at 12 ps (scratch folder; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t19 views,chixoy_dpr,views (GDS merged),3.7,0.0,10.4,46 edges over adjusted capacity; all with free tracks,0,10258.4,78072,sign-off IR VDD 1.91% (u_pipe3) and VSS 1.98% (u_pipe2); keep-out strip 0.99%; sign-off setup -7.8 ps at phv2_data[229] (80 endpoints): the north inputs of the south pipes' stations carry 92 ps of hold buffers at SS
t20 to t22,t19 + placement regions for the pin stations (scratch folders; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t2x views,chixoy_dpr,global route (t20 t21) or placement (t22),-374.7 (t22 placed),-819555.3 (t22 placed),,t20 and t21 failed global route,not run,,,bands of 50 and 30 um: 13789 nets across 4501 tracks at the north band's edge; bands of 100 um: congestion at u_pipe1's pins; region for the south pipes' PHV pin stations alone: the north pipes' stations moved south and placed timing fell to -374.7 ps
t23,t19 + hold buffers given back in the ECO (scratch folder; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t23 views,chixoy_dpr,views (GDS merged),3.7,0.0,10.4,46 edges over adjusted capacity; all with free tracks,0,10251.5,77989,374 hold buffers given back; sign-off setup -8.1 ps at phv2_data[229] (65 endpoints): the flow's own reading put that path above the margin
t24,t23 + port budgets aimed 12 ps tighter in the ECO (scratch folder; scripts committed as 4b4846e),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t24 views,chixoy_dpr,views (GDS merged),3.7,0.0,10.4,46 edges over adjusted capacity; all with free tracks,0,10233.9,77688,854 hold buffers given back and 470 put in again; sign-off setup +7.0 ps and hold +10.4 ps (--only parasitics and slack)
t25,4b4846e (sign-off sources e3b4bf3),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,views (GDS merged),3.7,0.0,10.4,46 edges over adjusted capacity; all with free tracks,0,10233.9,77688,same netlist and layout as t24; whole sign-off PASS (29 passed): setup +7.0 ps and hold +10.4 ps; IR VDD 1.90% and VSS 1.98%; clock slew 57.4 ps; flat timing passes with per-bank read slack 347.0 to 405.5 ps at SS
c01,00d4ffb + clock channel repeaters BUFx24 (scratch folder from a copy of the commit; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_c01 route,chixoy_dpr,route,-42.7,-6648.0,3.8,11 edges over adjusted capacity; all with free tracks,0,10297.7,78541,root drive: clk port to trunk entry 70.7 ps against 58.2 in t25; partition pins 249.2 ps; top registers 452.9 to 492.5 ps; boundary derate 56.0 ps; flat setup at route -44.9 ps (clock_trunk_trials.rst)
c02,00d4ffb + boundary stations on their partition's half branch found through buffers only (scratch folder from a copy of the commit; placement of t25; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_c02 route,chixoy_dpr,route,-0.0,0.0,3.2,116 edges over adjusted capacity; all with free tracks,0,11209.3,90464,two gates and 81 registers a partition moved; handshake registers behind logic stayed on the root; boundary derate 54.2 ps; top skew 69.9 ps; flat setup at route -3.2 ps
c03,67ac155 (scratch folder from a copy of the commit; placement of t25),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_c03 views,chixoy_dpr,views (GDS merged),13.1,0.0,0.6,24 edges over adjusted capacity; all with free tracks,0,11139.4,87890,stations found by fan-in and fan-out (two gates and 86 registers a partition); route stage -2.1 ps; boundary unshared path 485.7 ps and derate 39.1 ps against 767.6 and 56.8 in t25; flat setup +15.6 ps and hold +2.5 ps at FF; top skew 59.4 ps; 10276 more hold buffers; power and IR not run
p08,4861831 + port budgets by group from t25 (scratch folder; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p08 views,dpr_pipe,views,3.8,0.0,5.5,not read,0,10659.3,68598,budgets of constraints/dpr_pipe.budget.tcl (reset 120 ps): sign-off setup -4.1 ps at phv_hv[5] to its input register (13 endpoints; --only slack); clock tree one level deeper (insertion 235.2 ps against 206.2 on p06)
p10,p08 + ECO aiming the ports 12 ps tighter (scratch folder; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p10 views,dpr_pipe,views,-2.1,-2.1,5.8,not read,0,10652.1,68600,four hold buffers (120 ps) on phv_data[44] to its input register left it 2.1 ps short
p12,p10 + hold buffers given back on short paths and reset budget 170 ps (scripts committed as 377a2f3 with looser scan budgets),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p12 views,dpr_pipe,views,6.9,0.0,10.8,not read,0,10556.9,68142,sign-off slack passes (36 of 36; --only parasitics and slack); insertion 206.4 ps
t26,top on p08 + ECO aiming partition input pins (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,eco,-52.9,-170.5,6.4,not read,0,10496.6,81889,route stage +8.3 ps; the aims stayed in the ECO's report; budgets: cfg_response 428.7 ps over 415 and rst_n 162.3 over 120
t27,top on p12 + ECO aiming every partition pin (scripts committed as 377a2f3 with the scan outputs cut in func),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,views (GDS merged),19.7,0.0,10.2,not read,0,10442.4,78973,route stage -0.8 ps; budget_check passes both modes; flat setup +7.84 and hold +18.76 ps (func SS); per-bank read slack 344.2 ps; clock skew 31.7 ps and insertion 485.9 ps at SS
p13,2a23582 (scratch folder),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p13 views,dpr_pipe,views,6.5,0.0,11.3,not read,0,10675.3,68348,port buffers put back in the ECO (bo_valid; scan_en; scan_in[0] and [1]); its first repair keeps buffers
r0,377a2f3 (fresh clone; stopped),make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r1,both,partition sign-off (not finished),-,-,-,-,-,-,-,partition sign-off: electrical failed (bo_valid without a port buffer); slack; IR; LVS; bench; coverage and the rest passed up to routing; stopped for 2a23582. CI of 377a2f3: the top's early sign-off failed sdc (source latency on the axi_clk port) and the CI check read the shift latency into func timing
r1,2a23582 (fresh clone; release 1.0),make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r1,both,sign-off and checks,6.1,0.0,9.2,not read,0,10530.7,81545,partition SIGNOFF PASS (28; setup +2.0 ps SS) and top SIGNOFF PASS (29; setup +6.1 ps SS and hold +9.2 ps FF); IR top VDD 1.90% and VSS 1.88%; partition clock slew 60.6 ps at SS on one pin (fails); top clock tree over the plan's limits per level; flat timing passes; read slack 353.9 to 407.6 ps (runs/release_1.0.rst)
p14,100bd64 (scratch copy of r1's partition build),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p14 views,dpr_pipe,views,4.9,0.0,12.4,not read,0,10622.9,68838,clock root 20 um in from the pin: clock-tree slew at SS 60.6 -> 50.6 ps; insertion max 230.9 ps; sign-off timing (--only) setup +1.2 ps SS and hold +12.3 ps FF (runs/dpr_pipe/p14_clock_root.rst)
t28,4c8e1b7 + p14's clock script (scratch),make LEVEL=chixoy_dpr THREADS=4 views,chixoy_dpr,views,18.3,0.0,-1.8,not read,0,10294.0,78211,top on p14: no partition delay buffer (gap 1.4 ps); roots' input slew 63.3 ps at SS (fails); flow hold -1.8 ps at FF after the last setup pass on phv0_data[166]; flat setup +14.4 ps SS and hold +0.8 ps FF; read slack 352.4 ps
t29,100bd64 (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t29 views,chixoy_dpr,views,17.1,0.0,8.0,not read,0,10150.7,76808,entry repeater on the core clock and a last hold repair: clock slew 54.4 ps at SS; skew 35.2 ps and insertion 481.1 ps at SS
p15,c7db53f + input port buffers moved to their pins after placement (scratch worktree; not kept),make LEVEL=dpr_pipe THREADS=4 views,dpr_pipe,views,5.1,0.0,9.6,not read,0,10600.8,68862,613 input buffers at their pins: the worst path moves from phv_hv[10] (buffer 97 um from its pin) to phv_data[505] whose path carries three hold buffers (110 ps at SS) between pin and register; flow setup +5.1 ps against p14 +4.9; why hold repair padded that path was not read
r2,100bd64 (fresh clone; release 1.0 is 549ad5b with the same stage inputs),make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r2,both,sign-off and checks,20.7,0.0,5.5,not read,0,10150.7,76808,partition SIGNOFF PASS (28; setup +1.2 ps SS) and top SIGNOFF PASS (29; setup +20.7 ps SS and hold +5.5 ps FF); --release PASS on both levels (29 and 30 with record); clock slew 50.6 / 54.4 ps at SS; top clock tree over the plan limits per level; flat timing passes; read slack 352.4 to 407.2 ps; hand-off at 549ad5b on this build passes (runs/release_1.0.rst)
p16,7862c4e + router crosstalk repair off and hold on global routes and extracted wires without padding (scratch; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p16 views,dpr_pipe,views,-1.5,-2.3,10.1,104 edges over adjusted capacity; all with free tracks,0,10513.2,67465,ECO hold repair slowed a full adder on u_walker.u_stream_plan.offset_total[9] (+28.3 to -1.5 ps after the ECO's routing) (runs/dpr_pipe/p16_p20_recovery.rst)
p17,p16 + ECO hold repair and last setup pass keep 10 ps of setup (scratch),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p17 views,dpr_pipe,views,12.8,0.0,10.1,104 edges over adjusted capacity; all with free tracks,0,10512.3,67464,sign-off --only slack: setup +13.4 ps SS and hold +8.1 ps FF
p17b,p17 + timing-driven placement without its repairs (scratch worktree; not kept),make LEVEL=dpr_pipe THREADS=4 views,dpr_pipe,views,-7.5,-7.5,6.2,252 edges over adjusted capacity; all with free tracks,0,10464.0,67357,107 fewer cells than p17 for 20 ps less setup
p18,p17 + chains stitched after the timing-driven placement (scratch; stopped),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p18 views,dpr_pipe,place,-,-,-,-,-,-,-,chain wire 49679 um against 35084 um; stopped in the clock tree stage
p19,p17 + chains ordered by clock leaf after the tree (scratch),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p19 views,dpr_pipe,views,12.7,0.0,10.4,131 edges over adjusted capacity; all with free tracks,0,10555.1,67076,hold buffers on scan inputs 233 -> 52; chain wire 35084 -> 32792 um
p20,p19 + port budgets counted from each corner's reference register (working tree of the release 1.1 scripts),make LEVEL=dpr_pipe THREADS=4 views,dpr_pipe,views,13.6,0.0,10.1,132 edges over adjusted capacity; all with free tracks,0,10486.6,67163,sign-off --only slack: setup +21.0 ps SS and hold +8.7 ps FF (graph SRAM write data; estimate); make checks passes; hand-off read-back passes
t30,7862c4e + router crosstalk repair off and hold on global routes and extracted wires without padding; partition of r2 (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t30 views,chixoy_dpr,views,11.1,0.0,4.6,43 edges over adjusted capacity; all with free tracks; no edge short of tracks,0,8762.0,60618,route-stage design repair 13221 -> 50 buffers; hold buffers 14295 -> 8383 (runs/chixoy_dpr/t30_t33_recovery.rst)
t31,t30 + ECO hold repair keeps the setup margin (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t31 views,chixoy_dpr,views,11.1,0.0,4.6,43 edges over adjusted capacity; all with free tracks,0,8761.9,60618,3924 of 8383 hold buffers on scan links between two clock leaves and none within one
t32,t31 + chains stitched after the timing-driven placement (scratch; stopped),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t32 views,chixoy_dpr,place,-,-,-,-,-,-,-,chain wire 103977 um against 49479 um; stopped in the clock tree stage
t33,t31 + chains ordered by clock leaf after the tree (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t33 views,chixoy_dpr,views,13.9,0.0,5.1,37 edges over adjusted capacity; all with free tracks,0,8475.4,56929,sign-off --only slack: setup +10.1 ps SS and hold +1.4 ps FF at PHV inputs (one reference register for both corners); hold buffers on scan links 3924 -> 601
t34,t33 on p20 + port budgets from each corner's reference register (build/chixoy_dpr),make LEVEL=chixoy_dpr THREADS=4 views,chixoy_dpr,views,-3.9,-3.9,5.2,31 edges over adjusted capacity; all with free tracks,0,8816.6,60131,sign-off --only slack: setup -11.8 ps SS at phv3_data[18] (port buffer put back by the ECO) and hold +4.5 ps FF; 451 port buffers put back by the ECO
t35,t34 + router option keeping every port buffer (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t35 views,chixoy_dpr,views,17.7,0.0,-2.4,251 edges over adjusted capacity; all with free tracks,0,8973.3,61642,the ECO still put back 480 port buffers
t36,t34 + timing-driven placement without its repairs on the partition views of p17b copied in through a linked folder (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,eco,1.0,0.0,6.9,208 edges over adjusted capacity; all with free tracks,0,8579.3,57455,setup repair buffers 6698 against 10379 on t34
t37,t36 on p20 + router option keeping every port buffer (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,eco,13.0,0.0,5.2,208 edges over adjusted capacity; all with free tracks,0,8729.9,59553,one port buffer put back by the ECO
t38,t34 + timing-driven placement without its repairs (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t38 views,chixoy_dpr,views,8.2,0.0,5.8,81 edges over adjusted capacity; all with free tracks,0,8721.0,59211,sign-off --only slack: setup +0.7 ps SS at phv3_valid and hold +4.5 ps FF (station to station)
t39,t38 + hold margins 6 ps on global routes and extracted wires (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t39 views,chixoy_dpr,views,10.8,0.0,6.2,14 edges over adjusted capacity; all with free tracks,0,8748.3,59228,sign-off --only slack: setup +0.9 ps SS at phv3_valid and hold +3.7 ps FF at u_axi_slave.rdata_q[18] (AXI clock read 3 ps early with two corners loaded)
t40,t39 + north and south ports aimed 20 ps tighter in the ECO (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t40 views,chixoy_dpr,views,10.5,0.0,6.1,14 edges over adjusted capacity; all with free tracks,0,8754.8,59186,sign-off --only slack: setup +1.1 ps SS at phv3_valid and hold +3.3 ps FF at phv1_tenant[2]
t41,t39 + setup repair after the tree aiming 10 ps past zero and 3 ps more hold uncertainty on the AXI crossings in the ECO (scratch; the candidate of build r3),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t41 views,chixoy_dpr,views,8.6,0.0,6.2,30 edges over adjusted capacity; all with free tracks,0,8848.4,60171,sign-off --only slack: setup +3.2 ps SS and hold +4.5 ps FF; make checks: clock slew 60.7 ps at SS on clkbuf_leaf_10__16245_/A over the 60 ps limit; hand-off read-back passes
t42,t41 + hold margins 8 ps (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,views,7.3,0.0,8.3,one edge with more wires than free tracks,0,8785.0,59778,sign-off --only slack: setup +1.0 ps SS and hold +4.6 ps FF at phv0_data[71]
r3,fedfb86 (fresh clone; stopped),make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r3,both,partition sign-off,-,-,-,-,-,-,-,partition SIGNOFF PASS (28; goals 6 of 6; setup +21.0 ps SS; hold +8.7 ps FF; power 231.88 mW); stopped before the top's sign-off for the clock slew of t41 (same layouts as p20 and t41 byte for byte)
t43,t41 + top tree built to a 50 ps slew (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t43 views,chixoy_dpr,views,-18.0,-3432.4,4.7,27 edges over adjusted capacity; all with free tracks,0,8687.0,58236,clock slew 58.7 ps at SS; insertion 524.6 ps and boundary skew 64.5 ps
t44,t41 + timing-driven placement keeps its repairs and port buffers put back ahead of routing (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t44 views,chixoy_dpr,views,9.8,0.0,6.2,33 edges over adjusted capacity; all with free tracks,0,8887.7,61173,sign-off --only slack: setup +7.5 ps SS and hold +4.2 ps FF; clock slew 60.5 ps at SS
t45,t41 + non-default rules on every level of the top tree (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,views,8.6,0.0,6.2,30 edges over adjusted capacity; all with free tracks,0,8848.4,60171,same figures as t41: the option changed nothing
t46,t44 + clock nets on M5 to M7 (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t46 views,chixoy_dpr,views,14.6,0.0,6.1,48 edges over adjusted capacity; all with free tracks,0,8665.8,58521,sign-off --only slack: setup +17.1 ps SS and hold +3.8 ps FF at phv0_hv[27]; clock slew 59.0 ps at SS
t47,t44 + top tree skew bounded at 30 ps (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 views,chixoy_dpr,views,16.6,0.0,5.3,not read (folder reused by t48),0,8774.0,60011,clock slew 53.4 ps; insertion 536.5 ps and 279.3 ps at the partition pins; t48 (t46 with the same bound) gave the DEF of t46 byte for byte
t49,t46 + hold margins 7.5 ps (scratch; the layout of build r4),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t49 views,chixoy_dpr,views,26.7,0.0,3.8,42 edges over adjusted capacity; all with free tracks,0,8774.5,59196,sign-off --only slack: setup +18.7 ps SS and hold +3.2 ps FF at phv1_data[31]; clock slew 59.0 ps at SS; flat hold +3.88 ps at FF; SLVT 19.6%
r2p,549ad5b (layout of build r2),signoff run signoff/chixoy_dpr.toml --only power -j 4 --out DIR (worktree whose build/ holds r2's layouts),chixoy_dpr,sign-off power,-,-,-,-,-,-,-,top's own power 32.79 mW by class (setup repair 4.07; design repair 4.90; port buffers 1.55; hold 1.85; clock 5.69; flops 12.96); r4 read 36.22 mW by the same classes (runs/chixoy_dpr/t50_t56_power.rst)
t50,7c4ecd5 + route-stage port buffers 12 um inside the die edge (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t50 views,chixoy_dpr,views,24.9,0.0,6.9,48 edges over adjusted capacity; all with free tracks,0,8676.9,59080,sign-off --only slack electrical power ir: setup +17.7 ps SS and hold +5.6 ps FF; VSS 1.41% and VDD 1.52%; top's own power 34.75 mW
t51,t50 + timing-driven placement without its repairs (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t51 views,chixoy_dpr,views,11.0,0.0,7.7,20 edges over adjusted capacity; all with free tracks,0,8882.4,60671,1591 cells and 205.5 um2 more than t50; not signed off
t52,t50 + setup repair after the tree aimed 5 ps past zero (scratch worktree; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t52 views,chixoy_dpr,views,13.8,0.0,4.6,22 edges over adjusted capacity; all with free tracks,0,8756.9,59295,215 cells and 80.0 um2 more than t50; not signed off
t53,t50 + ECO power recovery: one drive down and SLVT to LVT from 60 ps of setup slack; taken back under 12 ps (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t53 views,chixoy_dpr,views,-0.4,-0.4,6.2,48 edges over adjusted capacity; all with free tracks,0,8571.1,59083,sign-off --only slack electrical power: setup -4.5 ps SS at u_phv2_inner.main_data[180] to u_pipe2/phv_data[126] behind two inverters stepped down to INVx1; hold +5.5 ps FF; top's own power 33.20 mW
t54,t53 + changes taken back under 25 ps (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t54 views,chixoy_dpr,views,9.5,0.0,6.2,48 edges over adjusted capacity; all with free tracks,0,8571.9,59083,the same path at +9.5 ps: the ECO's routing moved it 15.5 ps; its two INVx1 slewed 123 and 151 ps on 11 to 12.5 fF; not signed off
t55,t54 + smaller drives kept only up to 60 ps of output slew at SS (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t55 views,chixoy_dpr,views,22.1,0.0,6.8,48 edges over adjusted capacity; all with free tracks,0,8643.8,59080,sign-off --only slack electrical power ir: setup +18.7 ps SS and hold +5.8 ps FF; VSS 1.35% and VDD 1.46%; 4821 of 6706 smaller drives taken back; top's own power 34.22 mW (961.74 mW with four partitions of r4; over the goal)
t56,t54 + smaller drives kept only up to 100 ps of output slew at SS (scratch; the candidate of build r5),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t56 views,chixoy_dpr,views,24.5,0.0,7.1,48 edges over adjusted capacity; all with free tracks,0,8618.9,59081,sign-off --only slack electrical power: setup +17.3 ps SS and hold +5.3 ps FF; top's own power 33.51 mW (961.03 mW with four partitions of r4); own checks: SLVT 12.5%; clock slew 59.1 ps SS; flat setup +14.59 ps SS; flat hold +6.45 ps FF func and +3.01 ps FF shift; clock tree and cell count fail (59081)
r5,d285274 (fresh clone),make signoff THREADS=4 SIGNOFF_CORES=4 HANDOFF_RUN=r5,both,sign-off and checks,17.3,0.0,5.3,top 48 edges over adjusted capacity and partition 132; all with free tracks,0,8618.9,59081,partition SIGNOFF PASS (28; setup +21.0 ps SS; hold +8.7 ps FF; power 231.88 mW) and top SIGNOFF PASS (29; setup +17.3 ps SS; hold +5.3 ps FF; power 961.03 mW; VDD 1.90% and VSS 1.87%); DEFs equal p20 and t56; top checks fail on clock_tree and cell_count (59081); SLVT 12.5%; flat hold +6.45 ps func and +3.01 ps shift at FF; hand-off passed; --release PASS on both levels (29 and 30 with record); release 1.1
t75,9e40625 + ECO repairs on both modes with the shift constraints (scratch; r5's partition),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t75 views,chixoy_dpr,views,20.9,0.0,7.0,48 edges over adjusted capacity; all with free tracks,0,8612.7,59070,floorplan to route DEFs equal r5's; sign-off --only slack electrical: setup +13.8 ps SS and hold +5.4 ps FF; flat hold at FF +5.16 ps shift (s_axi_wdata[19]; r5 +3.01 ps at s_axi_wdata[3]) and +6.46 ps func; flat setup +14.59 ps SS (runs/chixoy_dpr/t75_shift_hold.rst)
t76,t75 + 3 ps more hold uncertainty between the shift clocks in the ECO's repairs (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t76 views,chixoy_dpr,views,13.4,0.0,7.0,48 edges over adjusted capacity; all with free tracks,0,8612.4,59070,sign-off --only slack electrical: setup +11.9 ps SS (phv2_valid) and hold +5.4 ps FF in both modes; flat hold at FF +6.45 ps in shift and func (phv0_data[48]); AXI ends +15.95 ps and more; flat setup +14.59 ps SS; SLVT 12.12%; clock slew 59.1 ps SS; budgets pass; cell count fails (59070)
t77,t76 with the shift constraints read only for the ECO's last hold repair (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t77 views,chixoy_dpr,views,16.4,0.0,6.9,48 edges over adjusted capacity; all with free tracks,0,8613.0,59069,sign-off --only slack electrical: setup +10.9 ps SS and hold +4.7 ps FF at phv0_hv[30] in both modes; flat hold at FF +6.46 ps in shift and func
t78,t76 with reworded comments in flow/chixoy_dpr/eco.tcl (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t78 views,chixoy_dpr,views,13.4,0.0,7.0,48 edges over adjusted capacity; all with free tracks,0,8612.4,59070,ECO and final DEFs with netlist and SPEF equal t76's byte for byte (GDS differs in its date records only); not signed off separately
t79,t76 with the comments of flow/chixoy_dpr/eco.tcl as committed (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t79 views,chixoy_dpr,views,13.4,0.0,7.0,48 edges over adjusted capacity; all with free tracks,0,8612.4,59070,ECO and final DEFs with netlist and SPEF and hand-off SDC equal t76's byte for byte; not signed off separately
t57,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t57 cts,chixoy_dpr,cts,n/r,n/r,n/r,not routed,n/r,n/r,n/r,trunk with taps of equal depth and one station tree per partition behind its pin buffer; spine gated branches 451 to 519 ps at the tree stage against a 444 ps target; the balance delayed the pins to 862 ps
t58,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t58 cts,chixoy_dpr,cts,n/r,n/r,n/r,not routed,n/r,n/r,n/r,spine taps on the root and one station tree per partition on its arm; stations 460 to 544 ps against 462 ps at the tree stage
t59,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t59 route,chixoy_dpr,route,14.6 (flat),n/r,-1.9 (flat),not read (folder removed),n/r,n/r,n/r,a feed for each station gate with repeaters every 60 um; flat breakdown at route: top 446.9 to 488.0 ps (skew 41.1 ps); pins up to 261.3 ps; boundary pairs -24.3 to +35.2 ps
t60,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t60 route,chixoy_dpr,route,1.7 (flat),n/r,6.0 (flat),not read (folder removed),n/r,n/r,n/r,BUFx24 arms and feeds every 100 um; stations balanced to their own partition; flat breakdown at route: top 443.3 to 480.0 ps (skew 36.8 ps); pins 242.3 to 260.7 ps; boundary pairs -15.7 to +18.6 ps; unshared path of both sides at most 490.4 ps
t61,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t61 cts,chixoy_dpr,cts,n/r,n/r,n/r,not routed,n/r,n/r,n/r,stations behind the pin buffers and the spine taps beside the root; north spine branch 507 ps against 451 ps at the tree stage
t62,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t62 route,chixoy_dpr,route,10.9 (flat),n/r,9.6 (flat),51 edges over adjusted capacity; all with free tracks,n/r,n/r,n/r,spine taps at the centres of their sinks and ICGx4 gates; flat breakdown at route: pins 231.2 to 242.4 ps; top 418.7 to 468.7 ps (skew 50.1 ps); the east partitions' station registers 24 to 38 ps earlier than estimated
t63,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t63 eco,chixoy_dpr,eco (failed),n/r,n/r,n/r,n/r,n/r,n/r,n/r,first ECO balance on the extracted wires; the stage stopped on script errors that were mended on its route database in a session of its own; BUFx2 and BUFx4 delay buffers measured 24.9 and 27.2 ps
t64,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t64 views,chixoy_dpr,views,21.1,0.0,4.1,26 edges over adjusted capacity; all with free tracks,0,8598.9,58364,own checks: clock_tree fails (SS skew 29.5 ps; insertion 458.7 ps; pins 231.9 to 241.3 ps; boundary -9.5 to +15.4 ps; FF skew 37.5 ps); clock slew 79.7 ps SS and 74.0 ps TT at the root's loads; unshared_clock passes; flat setup +13.77 ps SS; flat hold +7.45 ps FF (func and shift); not signed off
t65,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t65 views,chixoy_dpr,views,19.8,0.0,4.4,30 edges over adjusted capacity; all with free tracks,0,8738.2,60273,t64 + a second root for the spine taps + repeaters on gates' wires over 40 um + the last cell of each branch sized to its target; own checks: SS skew 35.9 ps; boundary -17.0 to +22.2 ps; FF skew 30.1 ps; slew 66.6 ps SS and 61.2 ps TT at the north arm; unshared at most 220.7 ps; flat setup +14.59 ps; flat hold +6.05 ps FF; not signed off
t66,working tree of the commit that records it (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t66 views,chixoy_dpr,views,19.0,0.0,7.1,42 edges over adjusted capacity; all with free tracks,0,8747.5,60360,t65 without the sizing (the flow as committed); own checks: clock_tree fails (SS skew 33.1 ps; insertion 457.4 ps; pins 229.8 to 237.8 ps; boundary -10.9 to +18.2 ps; axi 437.4 ps; FF skew 35.3 ps); clock slew 64.7 ps SS and 60.5 ps TT at the north arm; unshared_clock passes (at most 226.2 ps SS); flat setup +14.59 ps SS; flat hold +7.42 ps FF (func and shift); cell count fails; not signed off
t67,t66 + twice the width and spacing on the roots' and arms' nets (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t67 views,chixoy_dpr,views,n/r (folder removed),n/r,n/r,not read (folder removed),n/r,n/r,61934,north arm slew unchanged at 64.7 ps SS (60.2 ps TT); SS skew 33.7 ps; boundary -9.4 to +21.6 ps; flat setup +5.08 ps SS; flat hold +6.58 ps FF; figures from its own checks only
t68,t66 + the shift-mode hold repair of the ECO (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t68 views,chixoy_dpr,views,18.4,0.0,-4.0,42 edges over adjusted capacity; all with free tracks,0,8762.8,60596,ECO hold -4.0 ps with both modes; flat hold -3.89 ps at FF in func and shift; SS skew 31.9 ps; slew 64.2 ps SS and 60.0 ps TT; the shift-mode repair was taken out again
p25,9e40625 + partition ECO power recovery: one drive down and SLVT to LVT from 60 ps of setup slack; taken back under 10 ps; smaller drives kept up to 100 ps of slew; port paths held; report-only line in the ECO (scratch; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p25 views,dpr_pipe,views,12.2,0.0,9.9,132 edges over adjusted capacity; all with free tracks,0,10472.0,67164,sign-off --only slack electrical power: setup +21.2 ps SS and hold +8.8 ps FF; power 231.78 mW; 3277 of 4062 smaller drives taken back for slew; largest move through a change 12.3 ps; SLVT 5.84%; clock slew 52.1 ps SS (runs/dpr_pipe/p25_power.rst)
p26,p25 + taken back under 23 ps; smaller drives kept up to 150 ps of slew (scratch; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p26 views,dpr_pipe,views,9.5,0.0,9.9,132 edges over adjusted capacity; all with free tracks,0,10442.8,67164,sign-off --only slack electrical power: setup +13.3 ps SS at row[491] to g_lane[7].u_lane.xa_byte[3] and hold +9.5 ps FF; power 231.64 mW; largest move through a change 32.3 ps on crossbar lanes
p27,p26 + taken back under 43 ps (scratch; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p27 views,dpr_pipe,views,12.4,0.0,10.3,132 edges over adjusted capacity; all with free tracks,0,10445.1,67164,crossbar lane g_lane[7].u_lane.xa_byte[3] at +48.3 ps before the ECO's routing and +13.6 ps after (move 34.7 ps); not signed off
p28,p25 with no prefixes (SLVT to LVT only) from 60 ps; taken back under 10 ps (scratch; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p28 views,dpr_pipe,views,13.1,0.0,10.0,132 edges over adjusted capacity; all with free tracks,0,10486.6,67163,sign-off --only slack electrical power: setup +20.9 ps SS and hold +8.7 ps FF; power 231.72 mW; 2151 cells to LVT; largest move through a change 6.5 ps; one change slowed its path by at most 18.0 ps
p29,9e40625 + SLVT to LVT from 35 ps of setup slack; taken back under 17 ps; port paths held (the scripts of this commit; scratch),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p29 views,dpr_pipe,views,12.4,0.0,10.2,132 edges over adjusted capacity; all with free tracks,0,10486.6,67163,sign-off --only slack electrical power: setup +20.9 ps SS and hold +8.7 ps FF; power 231.65 mW against 231.88; --only ir: VDD 0.60% and VSS 0.52%; 3113 cells to LVT; SLVT 2.08% against 6.71%; clock slew 51.9 ps SS; make checks passes; eqcheck passes; abstract equal to p20's; the top not run on its views
p21,9e40625 + wires as sign-off extracts them and joint inputs one by one in every stage (scratch; not kept),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p21 views,dpr_pipe,views,5.7,0.0,8.9,130 edges over adjusted capacity; all with free tracks,0,10437.3,67251,sign-off --only slack: setup +5.6 ps SS and hold +8.8 ps FF; placement differed from r5 and setup fell 15.4 ps
p22,9e40625 + wires as sign-off extracts them; joint inputs one by one on routed wires (scratch),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p22 views,dpr_pipe,views,14.2,0.0,10.1,132 edges over adjusted capacity; all with free tracks,0,10486.8,67169,"sign-off --only slack: setup +21.0 ps SS and hold +10.1 ps FF; flow +21.1 ps without output ports (phv_ready at +14.2 ps, sign-off +46.3 ps); route database equal to r5"
p23,p22 + ECO port margin 1 ps (scratch),make LEVEL=dpr_pipe THREADS=4 BUILD_DIR=build/dpr_pipe_p23 views,dpr_pipe,views,14.2,0.0,10.1,132 edges over adjusted capacity; all with free tracks,0,10486.8,67169,sign-off --only slack: setup +21.0 ps SS and hold +10.1 ps FF; two cells sized otherwise than in p22
t70,9e40625 + wires as sign-off extracts them and joint inputs one by one in every stage (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t70 views,chixoy_dpr,views,11.1,0.0,7.2,52 edges over adjusted capacity; all with free tracks,0,8762.1,60768,1687 cells more than t56; placement differed from r5; not signed off
t71,9e40625 + wires as sign-off extracts them; joint inputs one by one on routed wires (scratch),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t71 views,chixoy_dpr,views,17.5,0.0,4.6,48 edges over adjusted capacity; all with free tracks,0,8633.6,59170,sign-off --only slack: setup +17.3 ps SS and hold +4.5 ps FF; route database equal to r5; the ECO routing took 5.3 ps of hold from u_phv1_pin.main_data[231]
t72,t71 + margins: setup 1 ps; ECO setup and port 3 ps; hold 8 ps; power recovery floor 16 ps (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t72 views,chixoy_dpr,views,5.5,0.0,4.0,23 edges over adjusted capacity; all with free tracks,0,8584.4,58682,sign-off --only slack: setup +6.2 ps SS and hold +4.0 ps FF (under release 1.1's 5 ps)
t73,t72 + hold margin 10 ps (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t73 views,chixoy_dpr,views,6.7,0.0,8.0,36 edges over adjusted capacity; all with free tracks,0,8626.9,59342,sign-off --only slack: setup +6.5 ps SS and hold +8.0 ps FF
t74,t72 + hold margin 9.5 ps (scratch; the margins committed),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=build/chixoy_dpr_t74 views,chixoy_dpr,views,5.1,0.0,8.3,28 edges over adjusted capacity; all with free tracks,0,8606.9,58933,"sign-off --only slack: setup +5.7 ps SS and hold +8.3 ps FF; --only electrical,power pass; top's own power 33.83 mW (961.35 mW with four partitions of r5); 148 cells fewer than t56; not run: whole sign-off and own checks"
t69,b0df907 + clock structure of the run (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t69 views,chixoy_dpr,views,13.4,0.0,6.2,23 edges over adjusted capacity; all with free tracks,0,8540.6,57563,station gates fed over repeaters only; the south arm on a root of its own; sizes trimmed at the tree stage and on routed wires in the ECO; own checks: clock_tree passes (SS skew 27.8 ps; FF 28.8 ps; insertion 442.1 ps; pins 225.4 to 227.6 ps; boundary -13.5 to +5.8 ps; axi 432.4 ps); clock slew 61.9 ps SS at u_pipe2's station register tree (56.6 ps TT); unshared at most 223.2 ps; flat setup +14.44 ps SS; flat hold +6.12 ps FF (func and shift); cell count passes; not signed off
t80,t69 + at most 50 um between the trees' cells (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t80 views,chixoy_dpr,views,17.0,0.0,4.8,not read (folder removed),n/r,8551.0,57690,clock slew 53.3 ps SS; a burst pin station 28 ps late; SS skew 44.0 ps and FF 32.5 ps; flat setup +10.96 ps SS and hold +6.68 ps FF
t81,t69 + at most 70 um between the trees' cells (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=$PWD/build/chixoy_dpr_t81 eco,chixoy_dpr,eco,n/r,n/r,n/r,not read (folder removed),n/r,n/r,n/r,a burst inner station 47.0 ps late at the tree stage and 42.6 ps after the routed trim; stopped
t82,t80 without the distance bound + station registers in groups at most 60 um tall + the flow reading the wires as sign-off does (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t82 views,chixoy_dpr,views,14.4,0.0,8.8,not read (folder removed),n/r,8543.8,58369,heads on the groups' repeaters counted twice (mended); SS skew 31.0 ps; boundary -15.5 to +11.9 ps; slew 65.7 ps SS at three delay buffers; flat setup +9.08 ps; flat hold +2.00 ps FF
t83,t82 with groups at most 100 um tall (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t83 views,chixoy_dpr,views,24.7,0.0,5.4,not read (folder removed),n/r,8582.9,58704,boundary -16.6 to +9.6 ps; slew 65.5 ps SS and 62.0 ps TT at the north spine tap; flat hold -0.33 ps FF
t84,t69 + the flow reading the wires as sign-off does (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t84 views,chixoy_dpr,views,10.6,0.0,7.8,25 edges over adjusted capacity; all with free tracks,0,8582.1,58133,own checks: clock_tree passes (SS skew 26.7 ps; FF 24.2 ps; insertion 451.5 ps; pins 229.0 to 233.6 ps; boundary -14.2 to +5.9 ps; axi 434.4 ps); clock slew 64.4 ps SS at u_pipe2's station register tree (59.1 ps TT); unshared at most 223.5 ps; flat setup +7.67 ps SS (phv1_valid); flat hold +5.97 ps FF; 58133 cells; SLVT 11.82%
t85,t83 with groups at most 120 um tall (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t85 views,chixoy_dpr,views,19.9,0.0,6.6,not read (folder removed),n/r,8655.5,58781,boundary -15.9 to +5.3 ps; slew 64.4 ps SS at four pins and 60.8 ps TT; flat hold +4.27 ps FF
t86,a08a5b5 (working tree of the commit; scratch from a copy of its files),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t86 views,chixoy_dpr,views,10.6,0.0,7.8,25 edges over adjusted capacity; all with free tracks,0,8582.1,58133,t84 made again from the committed files (ECO DEF equal to t84's); own checks: clock_tree passes at SS and FF; unshared_clock passes; clock slew 60.1 and 64.4 ps SS at u_pipe2's station register tree (59.1 ps TT); flat setup +7.67 ps SS; flat hold +5.97 ps FF; cell count fails (58133); SLVT 11.82%; breakdown: pins 230.5 to 235.2 ps; top 424.8 to 451.5 ps; boundary pairs -15.0 to +25.5 ps; skew and derate cost at most 43.6 ps
t87,t86 + targets 5.4 ps later for the partitions' flat mean + the first global route accepting overflow + a resized branch cell legalized (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t87 views,chixoy_dpr,views,18.1,0.0,8.0,21 edges over adjusted capacity; all with free tracks,0,8605.8,58747,flat setup +14.59 ps SS and boundary skew -5.1 to +10.6 ps; but SS skew 31.1 ps; clock slew 65.8 ps SS and 60.4 ps TT; flat hold +3.66 ps FF (u_phv0_inner skid to main: the station gates arrive later at FF in flat timing than the spine's); 58747 cells; SLVT 9.62%
t88,working tree of the commit that records it (scratch from a copy of its files),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t88 views,chixoy_dpr,views,12.2,0.0,8.2,25 edges over adjusted capacity; all with free tracks,0,8582.8,58143,t86 + the first global route accepting overflow + a resized branch cell legalized (the flow as committed); own checks: clock_tree passes (SS skew 28.0 ps; FF 23.5 ps; insertion 451.7 ps; pins 229.0 to 232.3 ps; boundary -14.0 to +5.9 ps; axi 434.4 ps); unshared_clock passes (at most 223.5 ps); clock slew 60.1 and 64.3 ps SS at u_pipe2's station register tree (59.1 ps TT); flat setup +8.98 ps SS; flat hold +6.94 ps FF in both modes; cell count fails (58143); SLVT 11.82%; breakdown: boundary pairs -15.4 to +25.3 ps; skew and derate cost at most 44.0 ps
t89,t88 + a repeater on every leg of a tree buffer with a leg over 60 um (scratch; not kept),make LEVEL=chixoy_dpr PARTITION_BUILD=0 THREADS=4 BUILD_DIR=/var/cache/chixoy/build/chixoy_dpr_t89 views,chixoy_dpr,views,22.7,0.0,-1.6,47 edges over adjusted capacity; all with free tracks,0,8608.6,58653,clock slew 60.1 ps SS at one pin; but a station branch 22.9 ps late at the tree stage and 28.3 ps after the routed trim; SS skew 47.3 ps; insertion 471.5 ps; boundary -15.1 to +17.3 ps; FF skew 34.3 ps; flat hold +3.40 ps FF; flow hold -1.6 ps
