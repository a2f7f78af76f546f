run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
place-1,bsi_partition,placement,-4.2,-14.6,not run,not run,not run,6327.3,46851,ff4f9f2,SS with 5% derate and 30 ps uncertainty; the failing paths start at the static part_index
place-1,bsi_top,placement,-45.5,-88.3,not run,not run,not run,3074.6,22149,c7dbf29,floorplan check removed for this run (121 unconstrained endpoints); worst path beam_id[1] from a mid-die scheduler register
lanes,bsi_partition,synthesis,,,,,,,38473 / 41124 / 43976,ff4f9f2,CFAR_LANES 2 / 3 / 4
place-2,bsi_partition,placement,-1.9,-2.8,0.1,not run,not run,5597.5,41098,e59d4c4,two lanes and part_index registered; no scan
route-1,bsi_partition,detailed route,19.2,0.0,2.1,0,0 (router); sign-off routing failed,6028.6,44724,722de0a,no scan; final stage wrote after extraction (runs/partition_route.rst)
place-3,bsi_partition,placement,-1.7,-1.7,4.5,not run,not run,6419.1,41727,722de0a,scan swapped and stitched; scan_en multicycle in the flow SDC
route-2,bsi_partition,detailed route,10.3,0.0,2.7,0,0,7161.1,47584,71f6ce6,scan; flow's final extraction; sign-off slack -2.8 ps output setup and -1.3 ps hold
route-3,bsi_partition,ECO after detailed route,17.4,0.0,-16.5,0,0,7175.2,47679,a604d22,flow's final extraction; register names kept; 538 nets rerouted by the ECO; one scan_in hold endpoint left (sign-off figures in runs/partition_signoff.rst)
place-4,bsi_top,placement,-32.7,-2574.2,40.1,not run,not run,3525.9,22752,a604d22,scan; ties per load; west column; east-edge region; against views of route-2; top netlist synthesized before the memory mapping change of a604d22
grt-1,bsi_top,global route,-86.4,-6565.2,-40.3,0,not run,4260.4,27569,a604d22,partitions hung on the built tree; detailed route stopped after 32 min in its first iteration (6433 violations at 80%) for lack of time
route-4,bsi_partition,ECO after detailed route,17.4,0.0,4.6,0,0,7175.4,47682,6127896,three hold cells ahead of the endpoints that hold repair left; sign-off passes (runs/partition_signoff.rst)
place-5,bsi_top,placement,-251.2,-9514.7,39.8,not run,not run,3569.6,22660,62ba125,gated clock nets held; pipe registers kept apart; worst beam_ready to u_scheduler/tag_valid placed 570 um from its port
grt-2,bsi_top,global route,-81.4,-1666.6,-32.1,0,not run,3984.6,25683,358af6f,partitions on their own buffers; hold misses on the halo links 5 to 4 and 2 to 3
grt-3,bsi_top,global route,-98.9,-8333.4,-71.7,0,not run,3998.6,25785,15f33fc,partitions from the root net and balanced; registers' mean 760 ps
route-5,bsi_top,detailed route,,,,0,0 (router),,,89fb798,seven iterations to 0 violations with the M5 straps short of the partition pins (121 stood before); no antenna violation
eco-1,bsi_top,ECO after detailed route,-7.9,-7.9,-35.8,0,0 (router),4025.2,26086,89fb798,flow's final extraction; 22 hold cells; every net routed again after DRT-1231 in the incremental route; sign-off figures in runs/top_signoff.rst
grt-4,bsi_top,global route,-111.1,-9396.6,-71.8,0,not run,3992.6,25746,025558b,taps traced to the clock port; detailed route stopped for lack of time
grt-5,bsi_top,global route,-87.4,-2595.3,-119.2,0,not run,3996.3,25800,d3dabe6,RTL before the east edge registers with the old tree and the M5-to-M8 stack fix; detailed route 0 violations; stopped in the ECO once the trunk build was ahead
trunk-B,bsi_top,clock tree,0.5,0.0,0.5,not run,not run,4001.9,26016,96856d1,H-tree trunk and east edge registers (RTL 66e4249); partition pins 335.5 to 337.3 ps; placement estimate
trunk-B,bsi_top,global route,-0.1,-0.2,5.0,0,not run,4064.1,26344,96856d1,same build; no overflow
trunk-B2,bsi_top,ECO after detailed route,17.5,0.0,6.0,0,0 (router),4098.8,26687,bea2c3a,flow's extraction with new nets on wire loads; 215 slew buffers and 24 hold buffers; every net routed again
trunk-B2,bsi_top,final,21.9,0.0,-9.3,0,0 (router),4098.8,26687,bea2c3a,flow's final extraction; sign-off stopped before drc (runs/top_signoff.rst)
trunk-C,bsi_top,ECO after detailed route,2.3,0.0,20.0,0,0 (router),4454.5,30165,3b8d9f9,hold margin 20 ps put 2327 hold buffers in; tck clusters; new nets on wire loads
trunk-C,bsi_top,final,-69.8,-1699.3,11.8,0,0 (router),4454.5,30165,3b8d9f9,flow's final extraction; hold buffers on stream_valid's fan-out to the intake buffer's enables cost the setup
trunk-D,bsi_top,ECO after detailed route,15.7,0.0,10.0,0,0 (router),4201.7,27617,2d61b81,clock balance (285 delay cells) and leaf splits; new nets read without wire; flow's extraction after it -23.8 setup and -23.9 hold
trunk-D,bsi_top,last fixes,19.0,0.0,6.6,0,0 (router),4214.1,27734,2d61b81,sizing and 13 hold buffers on the extracted ECO result; 236 nets routed again; sign-off setup +19.0 and hold +5.0; 4 slew pins open
trunk-E,bsi_top,last fixes,20.5,0.0,8.0,0,0 (router),4215.4,27749,after 2d61b81,slew repair added to the stage (10 buffers); flow STA lists no pin over 320 ps; no sign-off run
trunk-F,bsi_top,last fixes,-3.9,-7.9,7.0,0,0 (router),4223.7,27829,after 87312a7,80 BUFx4 beside partition inputs slower than 60 ps with under 150 ps of slack (flat-timing attempt); rst_n of partition 7 lost 30 ps; not signed off; flow change not committed
trunk-E,bsi_top,sign-off,20.5,0.0,7.2,0,0 (drc),4132.9,27749,988a09e,SIGNOFF PASS (30 checks); flat timing at SS -19.2 ps and clock balance 90.4 ps spread open in own checks
trial-G,bsi_top,global route,-128.1,-239.8,5.0,0,not run,4083.0,26547,after ee5c836,keep on the ports reset registers (not committed); each rst_n_q beside its partition pin; one stream net g_port[2].in_data[83] at -128.1; placement -78.8 against -137.0 for the same scripts without the change; detailed route 0 violations, not carried further
rebuild,bsi_partition,sign-off,10.2,0.0,4.4,0,0 (drc),7081.1,44446,fd3c4a3,make -j2 signoff from a clean clone on a new machine; SIGNOFF PASS (28 checks); final database byte-identical to the signed-off one
rebuild,bsi_top,final,20.5,0.0,8.0,0,0 (router),4215.4,27749,fd3c4a3,same make run (last fixes +19.7 ps before fill); ECO clock balance and every stage figure as in the signed-off build; final database byte-identical (SHA-256 in views/MANIFEST.rst)
trial-H,bsi_top,final,-17.4,-34.9,7.4,0,0 (router),4277.7,28422,after fd3c4a3,last fixes read +15.6 ps with the new buffers' nets not in its extraction; kept reset registers + BUFx4 beside 703 partition inputs over 100 ps + leaf moves within 60 um (not committed); sign-off setup -17.4 ps on g_port[2].in_data[82] to partition 4 and one slew pin at 323.7 ps; flat SS -35.8 ps; clock spread 71.4 ps
trial-I,bsi_top,global route,0.8,0.0,-4.7,0,not run,4433.2,28541,ea2ca19,every bsi_spine_port register kept (1024 in_data registers; 19391 synthesized cells); placement -104.4 ps; detailed route 0 violations
trial-I,bsi_top,final,-34.6,-189.4,-12.7,0,0 (router),4671.1,30815,5524f18,ECO moved 139 clock leaves onto clock gate outputs (33 ICGx1 gates then drove up to nine buffers); every miss behind the merger's gates; flat SS across the spine ports +132.9 ps; clock spread of all 63.1 ps SS and 40.2 ps FF; sign-off run limited to slack/clocks/electrical fails all three (not signed off)
trial-I-eco,bsi_top,ECO,16.6,0.0,10.0,0,0 (router),4594.3,30065,7167662,ECO of the fixed flow on trial I's routed database: no clock leaf moved; test-clock net split in two; its own report before extraction (trial I's read +17.9/+10.0 and its extraction was far worse); later stages not run
build-U,bsi_top,clock trim,15.6,0.0,8.0,0,0 (router),4640.1,30506,02e6103,trim's own report on the parasitics of the route before it; pins 248.6-271.6 -> 269.4-270.9 ps; 164 leaves trimmed; 479 nets routed again
build-U,bsi_top,final,-1.7,-1.7,1.7,0,0 (router),4640.1,30506,02e6103,final extraction after the trim; signoff --only slack/clocks/electrical/parasitics: slack -1.69 ps SS on a merger clock-gate enable (clktrunk_0_1 branch +22 ps after its input net was routed again); clocks electrical parasitics pass
build-U,bsi_top,closure,16.3,0.0,8.0,0,0 (router),4644.5,30548,78016c3,setup sizing on the trimmed route's extraction (16 resized 2 swapped) and 42 hold cells; 121 nets routed again none of them clock nets
build-U,bsi_top,sign-off,16.3,0.0,8.0,0,0 (drc on 468 windows),4562.1,30548,78016c3,SIGNOFF PASS 30 checks (--record); clock slew 57.2 ps TT; port skew 24.1 ps; IR 0.90% (estimate); own checks: flat timing passes SS/FF (+14.9/+183.5 setup) and IR sum 1.430%; clock balance fails (spread of all 49.3 ps SS)
trial-V,bsi_top,final,21.9,0.0,8.0,0,0 (router),4646.4,30558,after 78016c3,trim with its incremental route held to M4-M7 (flow layers back for the detailed route after DRT-0255); not committed; sign-off limited run: hold -5.1 ps FF; clock pins 46.2 ps apart and spread of all 80.0 ps SS (worse than build-U)
trial-W,bsi_top,final,6.4,0.0,8.0,0,0 (router),4648.8,30580,after 4a7143b,second run of the trim on build-U's closure database (delay chains' do-not-touch lifted) + closure; not committed; clocks and parasitics pass; clock pins 33.6 ps apart and spread of all 47.7 ps SS (39.0 FF)
build-X,bsi_partition,final,15.7,0.0,2.7,0,0 (router),7308.8,48657,30b0a94,16-entry pass queue; rebuilt from synthesis on a machine with no earlier build; ECO routed 724 nets again with 3 hold cells; 39130 synthesized cells
build-X,bsi_partition,sign-off,8.7,0.0,2.7,0,0 (drc),7214.5,45421,f4673cc,SIGNOFF PASS (--record); 9.73 mW (estimate); utilization 61.02%; SLVT 0.16%; scan shift 8 chains pass
build-X,bsi_top,placement,-162.0,-29239.4,40.2,not run,not run,4013.4,25641,30b0a94,intake repair; 19552 synthesized cells; chains 1646 x 3 and 1645
build-X,bsi_top,clock tree,0.4,0.0,4.9,not run,not run,4330.9,28070,30b0a94,trunk pins 335.2 to 337.7 ps estimated (spread 2.5 ps); partition insertion 267.7 ps from the new views
build-X,bsi_top,global route,0.3,0.0,5.0,0,not run,4418.9,28594,30b0a94,detailed route then ended with 0 violations; the ECO stage was running at the stop
build-X,bsi_top,ECO,15.4,0.0,10.0,0,0 (router),4548.8,29809,30b0a94,detailed route's extraction read -31.2/-19.8 before it; clock balance 429 leaves -36.0 to +61.5 ps off (partition insertion 267.7 ps) with 215 delay cells and 0 leaves moved; 11 leaves split; 121 partition outputs buffered; 28153 nets routed again (2 h 1 min)
build-X,bsi_top,last fixes,16.2,0.0,4.6,0,0 (router),4572.7,30045,30b0a94,ECO's extraction read -7.1/-9.8; 17 slew buffers; 17 resized 8 swapped; 219 hold cells; 28095 nets routed again (1 h 45 min)
build-X,bsi_top,clock trim,15.4,0.0,8.0,0,0 (router),4581.5,30102,30b0a94,trim's own report on the parasitics of the route before it (the last fixes' extraction read -8.0/-2.8 there); partition pins 245.3-276.6 -> 275.4-279.5 ps with 3 columns trimmed; 229 free leaves -22.7/+24.5 -> -9.2/+11.0 ps off with 170 trimmed; 427 nets routed again (51 min)
build-X,bsi_top,closure,16.4,0.0,-0.3,0,0 (router),4587.0,30156,30b0a94,the trim's extraction read +16.4/-18.8 (90 hold endpoints) before it; 54 hold cells; -0.3 ps left on beam_ready into u_beam_edge/skid_valid_q (RSZ-0064); 108 nets routed again (45 min)
build-X,bsi_top,final (closure),16.4,0.0,-1.4,0,not run,4587.0,30156,30b0a94,flow's extraction; hold on det_ready and beam_ready into the east edge registers; a sign-off run read hold +5.1 ps there and missed port skew 58.3 ps and two slews (runs/top_signoff.rst)
build-X,bsi_top,sign-off fixes,16.4,0.0,-1.4,0,0 (router),4587.1,30157,e195bb5,6 threshold swaps on four clock leaves; wire9793 moved 73.9 um to its loads; fixrep_1 on net13291; 4 nets routed again (2 of them clock) in 57 min; its final read hold -4.5 ps on tck (u_tap.state_q[5] into instruction_shift_q[1])
build-X,bsi_top,threshold swaps,16.4,0.0,-1.5,0,no route,4587.1,30157,e195bb5,3 swaps without routing (u_tap.state_q[5] RVT; clkbuf_eco_3 and clkbuf_2_3__f SLVT); figures from the final stage after it
trial-Y,bsi_top,clock balance,13.2,0.0,1.4,0,no route,4587.1,30157,before 642c415,first version of the balance stage on the threshold swaps' database (leaves of port registers only taken back on a setup miss); not committed; final stage's figures; sign-off limited to slack/clocks/electrical passed (+7.1/+7.2 ps); clock balance SS pins 35.0 ps apart / worst -37.2 ps / spread 52.6 ps (FF 51.8); flat timing SS -7.8 ps
trial-Z,bsi_top,trunk leaf,16.4,0.0,2.0,0,0 (router),4586.7,30156,before 642c415,the leaf buffer of the latest column (clktrunk_1_1) removed so that the trim's delay cell drives the leaf net and the trunk's branch net keeps its wires; 1 net routed again (50 min); the BUFx4 then took 76 ps on the leaf net with 86 to 88 ps of slew at SS at u_partition_3 and 4, and the pins stayed at 321.6 ps; discarded
build-X,bsi_top,clock balance,15.1,0.0,6.0,0,no route,4587.1,30157,642c415,threshold swaps on the routed clock tree, on its own extraction: 52 cells swapped and 33 refused by a guard; SS partition pins 44.5 -> 35.0 ps apart; spine registers worst -53.8 -> -37.2 ps; spread of all 77.8 -> 52.6 ps (FF 58.8 -> 51.7); port skew 43.3 -> 35.9 ps; partitions' mean 12.1 -> 5.2 ps after the top registers' mean
build-X,bsi_top,input paths,16.4,0.0,3.5,0,no route,4587.1,30157,642c415,4 threshold swaps on data cells of beam_ready and stream paths (u_beam_edge/hold13662 and place7240 twice; u_intake/hold13401); worst input path 13.2 -> 34.4 ps (asked 30); figures from the final stage after it
