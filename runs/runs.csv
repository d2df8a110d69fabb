run,level,rtl,stage,cells,synth_area_um2,utilization_pct,core_wns_ps,core_tns_ps,other_wns_ps,hold_ps,overflow,drc,slvt_pct,record
1,port_link,partial (framers and clocking),place,4737,655,27.5,273.3,0,-132.3 (pipe_rx1_clk),not run,0.099,not run,5.3,port_link_first_placement.rst
2,link_top,partitions as abstracts,place,80337,24577,30.0,72.6,0,3974.6 (apb_clk),not run,0.100,not run,4.5,link_top_trial_placement.rst
3,port_link,partial (framers and clocking),place,4737,655,27.6,,,,not run,,not run,,check_floorplan_bad_setting.rst
4,port_link,partial (framers and clocking),place,4737,655,27.5,,,,not run,,not run,,ci_gate_constraints.rst
5,port_link,lane paths and FIFOs added,place,16542,2446,60.5,65.8,0,601.0 (pipe_tx_clk),not run,0.100,not run,0.8,placements_with_lane_paths.rst
6,link_top,partitions as abstracts of run 5,place,81588,24582,23.8,-13.8,-13.8,3600.3 (apb_clk),not run,0.100,not run,5.8,placements_with_lane_paths.rst
7,port_link,lane paths with FIFOs and tracker (5f8d744),GDS and whole sign-off,17684,2453,63.3,73.2,0,680.0 (pipe_tx_clk),+4.9 func FF / -49.6 shift SS,0,0,0.4,port_link_first_signoff.rst
8,port_link,registered lane lock and elastic depth 16 (a0584bb),GDS and whole sign-off,19828,2633,63.4,31.9,0,774.0 (pipe_tx_clk),+7.4 func FF / +6.4 shift FF,0,0,0.4,port_link_first_signoff.rst
9,port_link,as run 8 (a0584bb) with a hold margin of 15 ps,GDS and slack/electrical/clocks only,20078,2633,63.8,65.2,0,754.4 (pipe_tx_clk),+9.9 func FF / +2.6 shift SS,0,not run,0.7,port_link_first_signoff.rst
10,port_link,185a094,GDS and whole sign-off,20316,2579,64.2,25.3,0,834.9 (pipe_tx_clk),+10.1 func FF / +4.5 shift FF,0,0,0.8,port_link_first_signoff.rst
11,link_top,partitions as floorplan abstracts (ba3387b),global route stopped (band 124 um),,22448,,,,,,15094 tracks after 9 iterations,not run,,link_top_global_route_congestion.rst
12,link_top,partitions as floorplan abstracts (ba3387b),global route (band 160 um),,22448,,49.0,0,3594.6 (apb_clk),+14.8 FF,0,not run,,link_top_global_route_congestion.rst
13,link_top,partitions as floorplan abstracts (b9e4d99),global route (SLVT tree on M6 and M7),,,,105.6,0,,+8.3 FF,0,not run,,link_top_clock_tree.rst
14,link_top,partitions as floorplan abstracts (RTL of 1bff42a),GDS,82868,22519,16.9,98.6,0,3584.9 (apb_clk),+1.1 func FF,0,0,5.8,link_top_first_route.rst
15,link_top,partition views of 185a094 before publication (RTL of 1bff42a),GDS,,22519,,-142.9,-10923.4,3939.4 (apb_clk),+2.3 func FF,0,0,,link_top_partition_views.rst
16,link_top,as run 15 with M5 straps at 5.4 um (RTL of 1bff42a),GDS,,22519,,-110.2,-3706.8,,-0.2 func FF,0,0,,link_top_partition_views.rst
17,port_link,54125fe,GDS and whole sign-off,20246,,64.2,46.6,0,,+9.7 func FF / +12.3 shift FF,0,0,,port_link_signoff_pass.rst
18,link_top,as run 16 with early groups at 110 ps and stopped at 130 ps (RTL of 1bff42a),GDS,,22519,,-106.2,-5804.9,,-0.6 func FF,0,0,,link_top_taps_and_regions.rst
19,link_top,as run 18 with taps for the early groups and memory gates (RTL of 1bff42a),GDS,,22519,,-164.7,-23452.8,,+1.4 func FF,0,0,,link_top_taps_and_regions.rst
20,link_top,as run 19 with each bank pair held in its channel (RTL of 1bff42a),global route failed,,22519,,,,,,41354 tracks over capacity,not run,,link_top_taps_and_regions.rst
21,link_top,as run 19 with the banks' last gates held in their channels (RTL of 1bff42a),global route failed,,22519,,,,,,about 16800 tracks over capacity,not run,,link_top_taps_and_regions.rst
22,link_top,as run 19 with the retry return register held in the middle (RTL of 1bff42a),GDS,,22519,,-241.9,-45119.6,,+0.5 func FF,0,0,,link_top_taps_and_regions.rst
23,link_top,as run 19 with the clock muxes and gates in SLVT (RTL of 1bff42a),GDS,,22519,,-181.5,-19256.0,,+3.1 func FF,0,0,,link_top_clock_tree.rst
24,port_link,cbbdf15,GDS and whole sign-off,20292,2574,64.7,64.3,0,,+8.2,0,0,0.39,port_link_signoff_cbbdf15.rst
25,link_top,cbbdf15 with the bypass arcs cut by a path exception in the views,GDS,124362,,51.5,-112.9,-3966.2,,-3.3 FF,0,0,,link_top_first_whole_signoff.rst
26,link_top,cbbdf15 with the bypass arcs disabled in the views and scan pins beside the partitions,GDS and whole sign-off,,,,39.5,0,,-0.7 FF (sign-off -0.8),0,0,,link_top_first_whole_signoff.rst
27,link_top,dc91b1e with 10 ps hold margin before routing,GDS,126301,22474,51.8,-1.5,-1.5,,+4.0 FF,0,0,,link_top_first_whole_signoff.rst
28,link_top,dc91b1e with 7 ps hold margin at global routing,GDS,,22474,,12.0,0,,-1.7 FF,0,0,,link_top_first_whole_signoff.rst
29,link_top,dc91b1e with the repair after routing (3 ps),GDS,,22474,,13.7,0,,+3.1 FF,0,0,,link_top_first_whole_signoff.rst
30,link_top,dc91b1e with shorter tap and memory branches,GDS,,22474,,10.7,0,,+10.0 FF,0,0,,link_top_first_whole_signoff.rst
31,link_top,dc91b1e with the capped repair after routing (1 ps),GDS,,22474,,10.7,0,,+6.4 FF,0,0,,link_top_first_whole_signoff.rst
32,port_link,dc91b1e (clean checkout of 494ce0a),GDS and whole sign-off from make signoff,20292,2574,64.7,64.3,0,,+8.2,0,0,0.39,signoff_clean_494ce0a.rst
33,link_top,dc91b1e (clean checkout of 494ce0a),GDS and whole sign-off from make signoff,121767,22474,51.4,22.8,0,,+5.5,0,0,13.3 (5.92 over the block),signoff_clean_494ce0a.rst
34,link_top,e3335c2 and 13f5115 (ready bits in reset; three-slot retry staging) on run 33's partition views,GDS (trial),54704,22146,51.3,-11.7,-21.1,,+6.1 FF,0,,,signoff_clean_c9eb18e.rst
35,link_top,the same with the wake fix and the retry latency monitor; tx_word_ready budgeted at 450 ps in the partition; routed repair aiming at 15 ps of setup,GDS (trial),54978,22209,51.6,18.5,0,,+6.1 FF,0,,,signoff_clean_c9eb18e.rst
36,port_link,98ca5cc (clean checkout of 634a651),GDS and whole sign-off from make signoff,19852,2588,64.9,57.3,0,,+7.2,0,0,0.68,signoff_clean_c9eb18e.rst
37,link_top,98ca5cc (clean checkout of 634a651),GDS and whole sign-off from make signoff (stopped in DRC; size failed on its stale pending row; netlist and figures as run 39),111311,22209,51.1,20.1,0,,+7.1 FF,0,,14.43 (6.35 over the block),signoff_clean_c9eb18e.rst
38,port_link,98ca5cc (clean checkout of c9eb18e),GDS and whole sign-off from make signoff,19852,2588,64.9,57.3,0,,+7.2,0,0,0.68,signoff_clean_c9eb18e.rst
39,link_top,98ca5cc (clean checkout of c9eb18e),GDS and whole sign-off from make signoff,111311,22209,51.1,20.1,0,,+7.1 FF,0,0,14.43 (6.35 over the block),signoff_clean_c9eb18e.rst
40,port_link,98ca5cc (build of run 38; checkout of 77a9bac),release bars (make release) on the routed partition,19852,2588,64.9,57.3,0,,+7.2,0,0,0.68,release_1_0.rst
41,link_top,98ca5cc (build of run 39; checkout of 77a9bac),release bars (make release) on the routed top,111311,22209,51.1,20.1,0,,+7.1 FF,0,0,14.43 (6.35 over the block),release_1_0.rst
42,link_top,98ca5cc (release 1.0's top rebuilt from its sources),"sign-off's timing audit alone (--only clocks,sdc,constrained,exceptions): time-out after 60 minutes",111311,22209,51.1,,,,,,,,link_top_timing_audit.rst
43,port_link,98ca5cc with ECO 1 (eco/eco1 on release 1.0's routed partition),whole sign-off of port_link_eco1 on the working build,19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,eco1_layout.rst
44,link_top,98ca5cc with ECO 1 (top layout of release 1.0 with the ECO's partition views),sign-off of link_top_eco1 stopped after frozen refused the top's DEF as equal to its start,111311,22209,51.1,,,,,,,,eco1_layout.rst
45,port_link,98ca5cc with ECO 1 (clean checkout of 43b8879),whole sign-off of port_link_eco1 from make signoff (its top run was killed for memory; reports not kept),19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,eco1_layout.rst
46,port_link,98ca5cc with ECO 1 (clean checkout of c4a2905),whole sign-off of port_link_eco1 from make signoff,19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,eco1_signoff_clean.rst
47,link_top,98ca5cc with ECO 1 (clean checkout of c4a2905),whole sign-off of link_top_eco1 from make signoff,111311,22209,51.1,20.1,0,,+7.1 FF,0,0,14.43 (6.36 over the block),eco1_signoff_clean.rst
48,port_link,98ca5cc (release 1.0 rebuilt in the clean checkout of c4a2905),whole sign-off of port_link from make signoff-1.0,19852,2588,64.9,57.3,0,,+7.2,0,0,0.68,eco1_signoff_clean.rst
49,link_top,98ca5cc (release 1.0 rebuilt in the clean checkout of c4a2905),whole sign-off of link_top from make signoff-1.0: killed twice for memory beside run 47; a third attempt at -j 2 stopped by hand in DRC,111311,22209,51.1,,,,,,,,eco1_signoff_clean.rst
50,link_top,98ca5cc (release 1.0 rebuilt in the clean checkout of c4a2905),whole sign-off of link_top (make signoff-1.0's top run at -j 6),111311,22209,51.1,20.1,0,,+7.1 FF,0,0,14.43 (6.35 over the block),eco1_signoff_clean.rst
51,port_link,98ca5cc with ECO 1 (build and checkout of run 46),release bars (make release) on port_link_eco1,19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,eco1_signoff_clean.rst
52,link_top,98ca5cc with ECO 1 (build of run 47; checkout of beac94a that adds run 47's record),release bars (make release) on link_top_eco1,111311,22209,51.1,20.1,0,,+7.1 FF,0,0,14.43 (6.36 over the block),eco1_signoff_clean.rst
53,link_top,98ca5cc (release 1.1's top: release 1.0's layout rebuilt from eba3924),routed; make buffer-causes and make hold-needs,111311,22209,51.1,,,,,,,,link_top_buffer_causes.rst
54,link_top,98ca5cc,trial placement: release 1.1's flow with the repair against switching neighbours left out (setting on the command line),67545,22209,,,,,,,,,link_top_buffer_causes.rst
55,link_top,98ca5cc,trial placement: run 54 with signal wires estimated on M4 and M5,65766,22209,,,,,,,,,link_top_buffer_causes.rst
56,link_top,98ca5cc,trial placement and global route: run 55 at a placement density of 0.55,65023,22209,,,,,,1599 tracks after hold repair,,,link_top_buffer_causes.rst
57,link_top,98ca5cc with ECO 1 (release 1.1's RTL and partition),routed trial of release 1.2's flow: no repair against switching neighbours; signal wires estimated on M4 and M5; density 0.45; hold repaired on global routes with delay cells; sign-off timing and electrical checks alone,69174,22209,,101.5,0,,-15.5 shift FF (203 ends); +11.2 func FF,,,6.00,link_top_1v2.rst
58,link_top,98ca5cc with ECO 1,routed trial: run 57 at density 0.38; stopped by the repair after routing (buffer cap),71110,22209,,,,,,,,,link_top_1v2.rst
59,link_top,98ca5cc with ECO 1,routed trial: run 57 with signal wires at the routed layers' resistance and the line gates levelled,68838,22209,,63.6 (router),0,,+5.6 func (router),,,,link_top_1v2.rst
60,link_top,98ca5cc with ECO 1,routed trial: run 59 with pads after routing and the hold trim (SS and FF); sign-off timing and electrical checks alone,69135,22209,,,,,-27.9 shift FF (469 ends); -0.5 func FF,,,,link_top_1v2.rst
61,link_top,98ca5cc with ECO 1,routed trial: run 60 with the trim at TT too and the pad stage at a 2 ps margin; sign-off timing and electrical checks alone,69614,22209,,,,,-3.0 shift FF (7 ends),,,,link_top_1v2.rst
62,link_top,98ca5cc with ECO 1,routed trial: run 61 with pads at a 10 ps margin and slew repaired again at global routing with -case_ports; sign-off timing and electrical checks alone,70396,22209,,,,,slack passed in both modes at SS TT and FF,,,,link_top_1v2.rst
63,port_link,98ca5cc with ECO 1,whole sign-off of port_link_eco1 in make signoff from a clean checkout of 20335c6,19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,link_top_1v2.rst
64,link_top,98ca5cc with ECO 1 (release 1.2's top),whole sign-off of link_top_1v2 in make signoff from a clean checkout of 20335c6: SIGNOFF FAIL on levels alone (run beside the partition's),70176,22209,,61.3,0,,+5.4 shift FF,0,0,6.38 (2.43 over the block),link_top_1v2.rst
65,port_link,98ca5cc with ECO 1,whole sign-off of port_link_eco1 in make signoff from a clean checkout of 808eb78,19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,link_top_1v2.rst
66,link_top,98ca5cc with ECO 1 (release 1.2's top),whole sign-off of link_top_1v2 in make signoff from a clean checkout of 808eb78,70176,22209,,61.3,0,,+5.4 shift FF,0,0,6.38 (2.43 over the block),link_top_1v2.rst
67,port_link,98ca5cc with ECO 1 (build of runs 63 and 64),release bars (make release) on port_link_eco1,19793,2583,64.8,57.3,0,,+8.7,0,0,0.68,link_top_1v2.rst
68,link_top,98ca5cc with ECO 1 (build of runs 63 and 64),release bars on link_top_1v2: SIGNOFF FAIL on record alone (block power against run 64's),70176,22209,,61.3,0,,+5.4 shift FF,0,0,6.38,link_top_1v2.rst
69,link_top,98ca5cc with ECO 1 (build of runs 63 and 64; checkout of 7d991c4),release bars (make release) on link_top_1v2,70176,22209,,61.3,0,,+5.4 shift FF,0,0,6.38,link_top_1v2.rst
70,port_link,release 1.3 (66d6124),whole sign-off of port_link_1v3 in make signoff from a clean checkout of 66d6124,20427,2630,66.3,53.1,0,,+9.5,0,0,0.32,release_1_3.rst
71,link_top,release 1.3 (66d6124),whole sign-off of link_top_1v3 in make signoff from a clean checkout of 66d6124,71095,22255,,37.5,0,,+5.5 shift FF,0,0,7.47 (2.49 over the block),release_1_3.rst
72,port_link,release 1.3 (66d6124),release bars on port_link_1v3 on the build of runs 70 and 71,20427,2630,66.3,53.1,0,,+9.5,0,0,0.32,release_1_3.rst
73,port_link,release 1.3 (66d6124),release bars (make release) on port_link_1v3 from a checkout of 64e50e8 on the build of runs 70 and 71,20427,2630,66.3,53.1,0,,+9.5,0,0,0.32,release_1_3.rst
74,link_top,release 1.3 (66d6124),release bars (make release) on link_top_1v3 from a checkout of 64e50e8 on the build of runs 70 and 71,71095,22255,,37.5,0,,+5.5 shift FF,0,0,7.47,release_1_3.rst
75,port_link,release 1.4 (da66173),whole sign-off of port_link_1v4 in make signoff from a clean checkout of da66173,20579,,66.6,85.1,0,,+10.0,0,0,0.20,release_1_4.rst
76,link_top,release 1.4 (da66173),sign-off of link_top_1v4 in the same make signoff; failed setup at SS by 83 ps on 109 ends and was stopped in its DRC,,,,-83.2,,,,0,,,release_1_4.rst
77,port_link,release 1.4 (da66173),release bars on port_link_1v4 on the build of run 75,20579,,66.6,85.1,0,,+10.0,0,0,0.20,release_1_4.rst
78,port_link,release 1.4 (8e5d879),whole sign-off of port_link_1v4 in make signoff from a clean checkout of 8e5d879,20579,,66.6,85.1,0,,+10.0,0,0,0.20,release_1_4.rst
79,link_top,release 1.4 (8e5d879),whole sign-off of link_top_1v4 in the same make signoff,73922,,,21.6,0,,+1.4 shift FF,0,0,8.44 (2.76 over the block),release_1_4.rst
80,port_link,release 1.4 (8e5d879),release bars on port_link_1v4 on the build of runs 78 and 79,20579,,66.6,85.1,0,,+10.0,0,0,0.20,release_1_4.rst
81,link_top,release 1.4 (8e5d879),release bars on link_top_1v4 on the build of runs 78 and 79,73922,,,21.6,0,,+1.4 shift FF,0,0,8.44,release_1_4.rst
82,port_link,release 1.5 (d218967),whole sign-off of port_link_1v5 in make signoff from a clean checkout of d218967; mutants 25 of 30 failed,20639,,66.9,87.2,0,,+8.9,0,0,0.37,release_1_5.rst
83,link_top,release 1.5 (d218967),whole sign-off of link_top_1v5 in the same make signoff; register clock slew 85.6 ps failed and the run was stopped,,,,,,,,,,,release_1_5.rst
84,port_link,release 1.5 (eba6517),whole sign-off of port_link_1v5 with --record from a clean checkout of eba6517 on the build of run 82,20639,,66.9,87.2,0,,+8.9,0,0,0.37,release_1_5.rst
85,link_top,release 1.5 (8210ecd),whole sign-off of link_top_1v5 with --record from a clean checkout of 8210ecd after the clock stage on the build of run 83,72158,,,74.6,0,,+3.0 FF,0,0,7.32 (2.48 over the block),release_1_5.rst
86,port_link,release 1.5 (8210ecd),release bars on port_link_1v5 on the build of run 84,20639,,66.9,87.2,0,,+8.9,0,0,0.37,release_1_5.rst
87,link_top,release 1.5 (8210ecd),release bars on link_top_1v5 on the build of runs 84 and 85; stopped without a verdict when the machine shut down,,,,,,,,,,,release_1_5.rst
88,port_link,release 1.5 (68213d7),whole sign-off of port_link_1v5 in make signoff from a clean checkout of 68213d7 (RTL of d218967) on a new machine; figures equal to run 84's,20639,,66.9,87.2,0,,+8.9,0,0,0.37,release_1_5.rst
89,link_top,release 1.5 (68213d7),whole sign-off of link_top_1v5 in the same make signoff; figures equal to run 85's,72158,,,74.6,0,,+3.0 FF,0,0,7.32 (2.48 over the block),release_1_5.rst
90,port_link,release 1.5 (68213d7),release bars on port_link_1v5 on the build of runs 88 and 89,20639,,66.9,87.2,0,,+8.9,0,0,0.37,release_1_5.rst
91,link_top,release 1.5 (68213d7),release bars on link_top_1v5 on the build of runs 88 and 89,72158,,,74.6,0,,+3.0 FF,0,0,7.32,release_1_5.rst
