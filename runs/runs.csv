level,run,stage,reached,wns_ps,tns_ps,hold_ps,shift_wns_ps,shift_hold_ps,overflow,drc,area,cells,record,commit,note,empty
ce_top,p1,"placement on the provisional partition view, flow SDC from synthesis",place,-85.6,-86.1,-9.3,768.0,-9.3,,,die 601.344 x 302.670 um,27030,ce_top/placement.rst ce_top/runs.csv@6ce12ea,c4124f8,Repair stalled on u_part3/scan_en until the scan enable was bounded.,
ce_top,p2,"placement on the provisional partition view, committed SDC at every stage",place,-10.3,-33.8,-9.7,771.0,-9.7,,,die 601.344 x 302.670 um,27153,ce_top/placement.rst ce_top/place_modes.txt ce_top/runs.csv@6ce12ea,c4124f8,Worst path from u_part0/pil_tready to column 3's spine stage.,
ce_part,r1,"placement with the bounded repair, first RTL",place,-674.9,,-6.9,,,,,17337.1 um2 of standard cells,137379,ce_part/placement.rst ce_part/runs.csv@6ce12ea,a63cacc,"Global placement overflow 0.0998, 52.5% utilization. Before the repair the former table read -2215.4 and TNS -1192011.5 over the four modes.",No TNS or shift figure: the former partition table gives only the worst of the four modes (-2171.2 and -1046286.6).
ce_part,ci,"detailed placement in CI, RTL of the landing",place,,,,,,,,core 214.7 x 179.3 um,128202,ce_part/placement.rst@a63cacc,a63cacc,53.6% utilization. The current records no longer describe this run.,No setup or hold figure: CI does not time its placement.
ce_part,r2,"placement with the bounded repair, inverter and estimate output reworked",place,-723.9,-1146947,-10.6,-2178.5,0.6,,,die 219.0 x 183.6 um,128448,ce_part/placement.rst ce_part/timing_rework.rst ce_part/runs.csv@6ce12ea,8fbc83a,"Shift misses on the unregistered cfg_req to pil_tready path. Before the repair the former table read -2206.2 and TNS -1422623.8 over the four modes.",
ce_part,c0,"clock tree on run 2, TritonCTS with its own balance",cts,,,,,,,,,,ce_part/cts.rst,4433cc6,"Latest flop 298 ps, spread 73 ps (clock nets without wire parasitics).",No setup or hold figure: the record gives the clock figures only.
ce_part,c1,"clock tree on run 2, gates split, SRAMs on copies of leaf buffers",cts,,,,,,,,,,ce_part/cts.rst,4433cc6,"Latest flop 348.2 ps, spread 33.0 ps.",No setup or hold figure: the record gives the clock figures only.
ce_part,c2,"clock tree and global route on run 2, roots at the pin, SRAMs fed a level up",groute,-1370.8,-876532,-10.8,-2177.8,2.1,0,,,,ce_part/cts.rst,4433cc6,"145,463 instances after the tree. Latest flop 383.0 ps at SS on global-route parasitics.",
ce_top,p3,placement on the partition's placed abstract,place,,,,,,,,die 935.280 x 467.640 um,,ce_top/real_partition.rst,4433cc6,GPL_TIMING_DRIVEN is 0 at the top since.,No setup or hold figure: timing-driven global placement aborted in OpenSTA.
ce_top,p4,"placement on the placed abstract, clock pin corrected only",place,-401.1,-128852.4,,,,,,die 935.280 x 467.640 um,,ce_top/real_partition.rst,4433cc6,The partition's arcs were misread by the 250 ps insertion with ideal clocks.,No hold figure in the record.
ce_top,p5,"placement on the placed abstract, arcs and clock pin corrected",place,-401.0,-30516.5,-9.2,633.5,-9.2,,,die 935.280 x 467.640 um,30906,ce_top/real_partition.rst ce_top/place_modes_real.txt ce_top/runs.csv@6ce12ea,4433cc6,One corner a session. 572 failing endpoints in three groups.,
ce_top,c1,"clock tree on p5, one tree for the top's flops from the middle of the spine",cts,,,,,,,,,,ce_top/clock_tree.rst,4433cc6,"14 buffer levels, top flops at 1,087.7 ps (mean).",No setup or hold figure: the record gives the outcome only.
ce_top,c2,"clock tree on p5, top's clock along the spine to four taps",cts,,,,,,,,,,ce_top/clock_tree.rst,4433cc6,"The balance buffer was placed at the die's origin, so the top's flops came at 2.7 ns.",No setup or hold figure: the record gives the outcome only.
ce_top,c3,"clock tree on p5, balance buffer at its loads",cts,,,,,,,,,,ce_top/clock_tree.rst,4433cc6,One BUFx4 added 94.6 ps and overshot the target by 57 ps.,No setup or hold figure: the record gives the outcome only.
ce_top,c4,"clock tree on p5, both sides balanced midway",cts,,,,,,,,,,ce_top/clock_tree.rst,4433cc6,"Setup repair put a BUFx3 into the trunk (57 ps, 100 ps slew).",No setup or hold figure: the record gives the outcome only.
ce_top,c5,"clock tree on p5, trunk nets dont_touch before the tree",cts,,,,,,,,,,ce_top/clock_tree.rst,4433cc6,The tree builder stopped (ODB-0373).,No setup or hold figure: the run stopped in the tree builder.
ce_top,c6,"clock tree on p5, dont_touch after the tree",cts,-416.5,-49293.4,-50.7,,,,,die 935.280 x 467.640 um,37829,ce_top/clock_tree.rst ce_top/clocks.txt ce_top/runs.csv@6ce12ea,4433cc6,"One corner a session, clock wires as M5. Insertion 756.1 ps and skew 266.4 ps (M6 and M7 estimate), 5,858 hold buffers.",
ce_part,r4,"clock tree and global route without repair, reworked RTL",groute,-439.9,,-8.3,,,0,,core 211.2 x 177.1 um,113392,ce_part/timing_rework.rst ce_part/cts.rst ce_part/runs.csv@6ce12ea,bb2d750,"Placed at +21.2 (TNS 0, hold -5.8, 18674 um2 of standard cells). After the tree -66.5 (TNS -2,280) with no setup repair.",The record gives no TNS at global route and did not read shift.
ce_part,r5,"global route with repair, detailed route stopped in its first iteration",droute,-27.8,-146.1,+7.9,+3616.5,,0,,,114328,ce_part/cts.rst ce_part/route.rst,9ca6a01,Timing on global-route parasitics.,No DRC count: the router was killed at about 25% of its first iteration (memory).
ce_part,r6,"placement, RTL rewritten for simulation speed",place,-41.7,-2215.3,-7.8,+3662.8,-2.4,,,,,ce_part/timing_rework.rst,9ca6a01,,
ce_top,p7,"placement, reworked top RTL, partition views after its tree",place,-248.3,-1558,-43.4,+626.4,-41.3,,,die 921.5 x 460.6 um,33873,ce_top/top_rework.rst,49718a0,Both corners in one session.,
ce_top,c8,"clock tree on p7, balanced to the partition's measured 341.5 ps",cts,-280.9,,-45.9,,,,,,,ce_top/top_rework.rst ce_top/clocks_c8.txt,165050d,"Insertion 858.0 ps, skew 324.5 ps, 8,220 hold buffers. Both corners in one session.",
ce_part,r7,"clock tree with 300 repair iterations, RTL of r6",cts,-42.4,-461.6,+6.8,+3559.8,,,,,,ce_part/route.rst,6f1f07b,"The repair went to 12,571 scan_en endpoints that no mode times. 7,807 hold buffers.",
ce_top,c9,"tree rework on a stand-in placement, ungated buffer at the middle of the spine",cts,-653.5,,,,,,,,,ce_top/clock_tree_2.rst,2071aaf,"Stopped by hand in setup repair. One balance buffer took the top's flops to 1,504.3 ps.",No hold figure: the run was stopped in setup repair.
ce_top,c10,"tree rework on a stand-in placement, ungated flops on a line of their own",cts,-240.2,-1264.9,+0.2,,,,,,,ce_top/clock_tree_2.rst,2071aaf,"Both corners in one session. Insertion 661.0 ps, skew 210.9 ps, 7,844 hold buffers.",
ce_part,r9,"global route with repair, scan_en without a budget, first iteration of detailed route",droute,+10.1,0,+8.0,+3607.8,,0,26125,,115685,ce_part/route.rst,5819016,"DRC count after the first iteration. The route had not ended at the record. Placed +0.3, tree +1.1 and +4.5.",
ce_top,p8,"placement, ideal clocks at the tree's 310 ps latency, views of r10's tree",place,-68.9,-201.3,,+606.9,,,,,33332,ce_top/top_route.rst,1669fe0,Worst path from the core reset synchronizer to column_core_rst_n[3].,No hold figure in the record.
ce_top,c12,"clock tree on p8, H-tree at five times the width",cts,-139.9,,+9.0,,,,,,,ce_top/top_route.rst,1669fe0,"Insertion 688.4 ps, skew 236.9 ps, 2,186 hold buffers.",
ce_top,c13,"clock tree on p8, H-tree at twice the width",cts,-203.6,,-178.2,,,,,,,ce_top/top_route.rst,1669fe0,"Insertion 758.5 ps, skew 261.1 ps, 5,459 hold buffers.",
ce_top,g1,"global route on c12, 5x rule",groute,,,,,,,,,,ce_top/top_route.rst,1669fe0,"Its congestion report had 61,214 units over the south row and 19,126 in the spine channel.",No overflow total and no setup or hold figure: the route stopped at once (GRT-0228).
ce_top,g2,"global route on c13, 2x rule",groute,,,,,,,,,,ce_top/top_route.rst,1669fe0,17 of its 30 extra overflow iterations in about 40 minutes.,No overflow total and no setup or hold figure: the route was stopped.
ce_part,r10,"detailed route, fill and GDS on the extracted SPEF, run 9 rebuilt",droute,-16.6,-38.2,+0.6,+3620.7,-2.8,0,0,,115685,ce_part/route.rst ce_part/runs.csv@6ce12ea,64e49d1,"Latest flop 360.3 ps, skew 65.6 ps, 22.9% SLVT.",
ce_top,g3,"what-if global route, estimate pins spread on a copy of the abstract",groute,,,,,,,,,,ce_top/top_route.rst,64e49d1,Placed at -35.9 ps.,No overflow total and no setup or hold figure: the route was stopped at extra iteration 19 of 30 by its 50-minute limit.
ce_part,r10 signoff,full sign-off run on r10,signoff,-16.6,,-7.1,,,,clean,,,ce_part/signoff.rst,a5781a8,"FAIL, 21 groups pass. Slack, electrical, clocks, ir, rtl, structure and record fail.",
ce_top,t1,"placement trial, collector in south-strip regions",place,,,,,,,,,,ce_top/groute_structure.rst,c5baee5,"10,855 repair buffers, 1,857 of them legalized into the column channels.",No setup or hold figure in the record.
ce_part,r11,"detailed route, fill and GDS, estimate pins 0.288 um apart",droute,+9.7,,-15.8,,-3.4,,0,,115098,ce_part/route.rst,80decf3,"Hold TNS -42.9. Global route +13.1 and +8.6.",No overflow figure: the record gives none for run 11.
ce_top,p9,"placement, estimate pin buffers fixed in the spine channel, views of r11's tree",place,+0.4,,,+515.7,,,,,,ce_top/groute_structure.rst,233d25a,"3,618 repair buffers.",No hold figure in the record.
ce_top,c14,"clock tree on p9, test clock controller ahead of the taps",cts,-43.6,-68.0,-17.0,,,,,,,ce_top/groute_structure.rst,233d25a,"Insertion 728.1 ps, skew 229.1 ps, 4,133 hold buffers.",
ce_top,g4,"global route of c14, M7 free over the partitions, 10 rounds",groute,,,,,,107598,,,,ce_top/groute_structure.rst,233d25a,"88,957 units on M6.",No setup or hold figure: its repairs were stopped after 25 minutes.
ce_top,g5,"global route of c14 without the repairs",groute,,,,,,107598,,,,ce_top/groute_structure.rst ce_top/groute_capacity.rst,233d25a,The same route as g4.,No setup or hold figure: no repair and no timing after the route.
ce_top,d1,"detailed route of g5, M8 left in the layer range",droute,,,,,,,177411,,,ce_top/groute_structure.rst,b43c5df,Stopped after its first pass. Signal wires on M8 beside the power mesh.,No setup or hold figure: not timed. Overflow as in g5.
ce_part,r11 signoff,full sign-off run on r11,signoff,+9.7,,-11.4,,,,clean,,,ce_part/signoff.rst,7faf36d,"FAIL, 22 groups pass. Clocks fail on an empty pending row.",
ce_top,d2,"detailed route of g5, M2 to M7",droute,,,,,,,220465,,,ce_top/groute_structure.rst,aebb1b6,DRC count at 80% of the first pass. Still running at the record.,No setup or hold figure: not timed. Overflow as in g5.
ce_part,r12,"rebuild of r11 from the same files, routed",droute,+9.7,,-15.8,,,,0,,,ce_top/groute_capacity.rst,927fadf,Partition under g6 and d3. It has no record of its own.,No overflow figure: the record gives none.
ce_top,g6,"global route, the partition a plain cell for the router",groute,,,,,,27301,,,,ce_top/groute_capacity.rst,927fadf,"23,137 units on M6.",No setup or hold figure: not timed after the route.
ce_top,d3,"detailed route of g6, eight rounds, fill and GDS",droute,,,,,,,8060,,,ce_top/groute_capacity.rst,927fadf,"2,859 shorts on M6 with the partition.",No setup or hold figure from the flow (see d3 signoff). Overflow as in g6.
ce_top,d3 signoff,"partial sign-off run on d3, slack and clocks",signoff,-447.6,,-415.7,,-1207.3,,,,,ce_top/groute_capacity.rst,8eb2c36,"With the routed partition's views. Mean core_clk arrival 1,032.3 ps at SS.",
ce_top,g7,"global route keeping the H-tree's rule",groute,,,,,,,,,,ce_top/groute_g8.rst,b24e9a9,"The router dropped the rule on a few H-tree nets and restarted its rounds.",No overflow total and no setup or hold figure: stopped in its fourth set of rounds after 55 minutes.
ce_top,g8,"global route, rules restored after it, M4 and M6 at 0.10",groute,,,,,,4341,,die 924.9 x 462.2 um,,ce_top/groute_g8.rst,b24e9a9,"3,347 units on M6.",No setup or hold figure: not timed after the route.
ce_top,c15,"clock tree on the resynthesized partition's views",cts,-43.3,-721.3,-14.1,,,,,,,ce_top/groute_g8.rst ce_top/clocks_c15.txt,8db6ff2,"Insertion 746.7 ps, skew 245.8 ps.",
ce_top,g9,"global route on c15's settings, rebuilt on a new machine",groute,,,,,,4341,,,,ce_top/tree_grid_c16.rst,c740170,Repeated g8 exactly. Its IR run found the channel's outer rails cut off.,No setup or hold figure: not timed after the route.
ce_top,c16,"clock tree, H-tree at four times the width, partition halo 0.54 um",cts,-19.7,-41.3,-2.1,,,,,,,ce_top/tree_grid_c16.rst ce_top/clocks_c16.txt,c740170,"Insertion 649.5 ps, skew 227.9 ps.",
ce_top,g10,global route on c16,groute,,,,,,5553,,,,ce_top/tree_grid_c16.rst,c740170,"4,453 units on M6.",No setup or hold figure: not timed after the route.
ce_part,r13,"detailed route, fill and GDS, synthesis that keeps register names",droute,-13.0,-23.2,-0.6,+3656.0,-1.1,0,0,,116096,ce_part/route.rst,39d9913,"Latest flop 356.6 ps, earliest 257.7 ps, 22.1% SLVT.",
ce_part,r13 signoff,full sign-off run on r13,signoff,-13.0,,-0.6,,,,clean,,,ce_part/signoff.rst,39d9913,"FAIL, 22 groups pass. Clock-pin slew 71.5 ps at TT.",
ce_part,r13 eco,ECO on the routed r13,eco,+5.6,,+4.1,,,,1484,,,ce_part/route.rst,6fa9227,"DRC count at 60% of its route, which was stopped. No ECO database.",
ce_part,t1,"tree stage on r13's placement, last stage split at 32 flops with no span",cts,,,,,,,,,,ce_part/tree_rework.rst,c4d38b0,136 ps of clock-pin slew at SS.,No setup or hold figure: the record gives the clock-pin slew only.
ce_part,t2,"tree stage on r13's placement, gates and free-flop groups as the last stage",cts,+0.4,,+4.0,,,,,,109091,ce_part/tree_rework.rst,c4d38b0,"Latest flop 284.6 ps, spread 72.6 ps.",
ce_part,t3,"tree stage on r13's placement, large gates and BUFx24 tree buffers",cts,,,,,,,,,,ce_part/tree_rework.rst,c4d38b0,"Latest flop 284.1 ps. Both changes were dropped again.",No setup or hold figure: the record gives the latest flop only.
ce_part,t4,"tree stage on r13's placement, split at 16 flops or 20 um, balance above the last stage",cts,+8.6,,+6.6,,,,,,107802,ce_part/tree_rework.rst,c4d38b0,"Latest flop 266.9 ps, spread 63.1 ps, 33.9 ps of clock-pin slew at TT.",
ce_part,r14,"tree of t4 on r13's placement, routed, on the extracted SPEF",droute,-16.7,-16.7,+3.4,,+3.4,0,0,,108397,ce_part/route.rst,897ddd3,"Global route +14.4 and +7.1. Latest flop 253.9 ps, earliest 185.9 ps, 19.7% SLVT.",
ce_top,c17,"clock tree on the routed r13's views, balanced to 357 ps and 99 ps",cts,-16.4,-16.4,-5.4,,,,,,,ce_top/route_d4.rst ce_top/clocks_c17.txt,9d26075,"Insertion 645.4 ps, skew 225.1 ps, 2,929 hold buffers.",
ce_top,g11,global route on c17,groute,,,,,,5097,,,,ce_top/route_d4.rst,9d26075,"4,038 units on M6.",No setup or hold figure: not timed after the route.
ce_top,d4,"detailed route of g11, six rounds, fill and GDS",droute,,,,,,,5809,,,ce_top/route_d4.rst,9d26075,"638 shorts on M6 with a partition.",No setup or hold figure from the flow (see d4 signoff and d4 flat). Overflow as in g11.
ce_top,d4 signoff,"full sign-off run on d4, RTL before f59647b",signoff,-471.2,,-240.5,,,,1981,427531 um2 die,,ce_top/signoff_d4.rst signoff.csv@6ce12ea,f4b3aac,"FAIL, 15 groups pass. Routing 7,325 markers, LVS 167 shorts. Shift hold -1,619 ps at SS.",
ce_top,d4 flat,"flat timing of d4 with r13's routed partitions (OpenSTA)",timing,-596.0,-26173.2,-265.5,-93.7,-1283.3,,,,,ce_top/route_d4.rst ce_top/signoff_d4.rst,552d982,"Hold -184.9 at SS. Insertion 1,251.8 ps and skew 430.0 ps at SS.",
ce_top,m8,"global route probe with M8 opened to top signals",groute,,,,,,0,,,,ce_top/groute_m8_probe.rst,ace7b3d,"85,306 units of demand on M8. Withdrawn, since top signals stay on M2 to M7.",No setup or hold figure: not timed after the route.
ce_part,r14 signoff,full sign-off run on r14,signoff,-16.7,,,,,,pass,,,ce_part/signoff_r14.rst,d0036c2,"FAIL, 22 groups pass. Clocks and ir fail only on their pending rows.",No hold figure in ps: hold passes (hold_slack_ns 0.003363).
ce_top,g12,"global route with the spine stages in regions over their pins",groute,,,,,,42414,,,,ce_top/spine_cut.rst,18f36bb,"36,924 units on M6. Regions withdrawn.",No setup or hold figure: not timed after the route.
ce_part,r14 eco,"ECO on the routed r14: sizing, slew splits and hold buffers",eco,+8.3,,+4.8,,,,0,,,ce_part/signoff_r14.rst,f4876e2,"8 slew pins at SS left. The partition's final database.",
ce_part,r14 eco signoff,full sign-off run on r14 after the ECO,signoff,+8.3,,+4.8,,,,pass,39269.4 um2 die,,ce_part/signoff_r14.rst signoff.csv@6ce12ea,f4876e2,"FAIL, 24 groups pass. Slack fails only on its stale pending row. Cell area 15440.6 um2.",
ce_top,c18,"clock tree, RTL of f59647b on r14's views (before its ECO)",cts,-170.7,-175.0,-10.2,,,,,,,ce_top/top_g13.rst ce_top/clocks_c18.txt,ebb860d,"Insertion 623.1 ps, skew 203.0 ps, 3,048 hold buffers.",
ce_top,g13,global route on c18 without spine stage regions,groute,,,,,,4864,,,,ce_top/top_g13.rst,ebb860d,"3,721 units on M6. No detailed route was started.",No setup or hold figure: not timed after the route.
ce_part,r15 groute,"pin plan of the revision, lane grid, enable buffers, wide trunk; tree and global route",groute,+14.5,,+9.1,,,0,,,108131,ce_part/run15.rst,f3de91a,Latest flop 251.7 ps at global route.,No DRC figure: not routed in detail.
ce_part,r15,"detailed route, fill and GDS of r15",droute,-45.6,-593.8,+3.0,,,0,0,,,ce_part/run15.rst,f3de91a,"Latest flop 268.7 ps, 1 h 6 min, 37.7 GB.",
ce_part,r15 eco,ECO on the routed r15,eco,+5.1,,+5.0,,,,1290,,,ce_part/run15.rst,f3de91a,"Detailed route of the ECO stopped at 1,290 violations; not a final database.",
ce_top,f7,"floorplan rework: pilot-stage regions, no estimate pin buffers, top wire parasitics, region adoption, grid every 10.368 um, on r15's placed views",place,-441.4,-8877.6,,,,,,,,ce_top/floorplan_rework.rst,9526e91,"The tree stage stopped in its hold repair after 10,841 buffers; f1 to f6 failed in placement.",No hold figure: the tree stage did not finish.
ce_part,r15 eco2,"ECO on the routed r15, every signal net routed again from the kept guides",eco,+4.8,,+5.2,3629.5,+5.3,,0,,,ce_part/run15.rst,4483d15,"Latest flop 269.6 ps; 78.2 min, 38.8 GB; the partition's final database.",
ce_top,s1,"pilot stages as rows after global placement (flow/ce_top/pilot_rows.tcl), full-height stage regions, on r15's placed views",place,-436.2,-8841.1,-319.3,-5.9,-711.7,,,,,ce_top/pilot_rows.rst,b7339af,"Spine cut passes at every column (worst 314 nets); the scan stitch on a copy failed to legalize (DPL-0036, 53 cells).",
ce_top,f8,"tree and global route on f7's placement: shift gate enables timed at their edges, single-width clock wires in the tree stage, scan hops between clocks timed on the tree, shift hold repair",groute,-642.8,,-186.8,-2060.3,-224.4,135109,,,,ce_top/tree_f8.rst,ba15c0d,"2,439 hold buffers in func against f7's 10,841; every scan hop timed, none negative.",
ce_top,s2,s1 with three free rows at each spine edge and flop slots as wide as the scan flop,place,-361.9,-5548.0,-317.7,-40.8,-709.0,,,,,ce_top/pilot_rows.rst,41fb704,Column 0 cut 401 nets.,
ce_top,s3,"s1 with one free row at each spine edge, rows 75% full",place,-452.6,-8875.6,-319.6,-21.4,-709.4,,,,,ce_top/pilot_rows.rst,8d691c6,"Spine cut passes at every column (worst 356 nets, 62.5%); worst setup path outside the stages (column 0 status_done to the register file).",
ce_part,r15 eco2 signoff,full sign-off run on r15 after its second ECO,signoff,+4.8,,+5.2,3624.3,+5.2,,pass,,108151,ce_part/signoff_r15.rst,4b6dbe4,"FAIL, 26 groups pass; routing fails on 46 spacing markers beside the wide trunk.",
ce_top,f10,f8 with a repeated scan_en line to each partition,groute,-778.0,,-259.5,-365.5,-259.5,135918,,,,ce_top/tree_f8.rst,e226e1f,Horizontal overflow over the partitions from column buses and repair's repeaters.,
ce_top,f11,"s3's pilot rows with f10's tree stage, regions for the column ports beside their pins and for the control logic in the south strip, capture-control region over the gap, run 15's final views",groute,-14.9,,+2.9,,,21422,,,,ce_top/floorplan_f11.rst,9a7eec0,Setup and hold are the tree stage's; the global route's timing was not read. Placement setup -41.1 ps.,
ce_top,f12,f11 with the column ports at the foot of their channels beside the south strip,groute,0.0,,+5.8,,,9692,,,,ce_top/floorplan_f11.rst,e09237c,Setup and hold are the tree stage's; placement setup -3.75 ps; the overflow lies in and beside the spine at column 1.,
ce_part,r16,run 15's flow with the tree's upper levels at the layers' width and sig reset to 4 (commit 03b22bc),groute,-30.9,-54.1,+8.9,3611.1,+9.8,0,,,108639,ce_part/run16.rst,03b22bc,"Detailed route ended by the out-of-memory killer at 4 violations (1 h 13 min, 39.8 GB) beside a CI run.",drc: the detailed route did not finish
ce_top,f13,"f12 with the placement regions released before legalization, run 16's views after the tree",groute,0.0,,+10.4,,,2433,,,,ce_top/floorplan_f13.rst,72a3d6c,"Setup and hold are the tree stage's; global-route timing -163.2 ps at SS, hold -57.6 ps at FF; placement -0.02 ps.",
ce_top,f14,f13 with repeated lines to the scan-enable slab buffers and the partitions' scan_mode pins,groute,0.0,,+10.4,,,1717,,,,ce_top/floorplan_f13.rst,c392395,Global-route timing -163.9 ps at SS; the overflow lies at the spine's west end.,
ce_part,r17,"run 16's flow on the current RTL (the filter's rework for three lanes, at two lanes)",groute,+14.9,,+9.4,3606.9,+9.4,0,,,107115,ce_part/run17.rst,64ae99d,Placement setup +48.3 ps; tree 285.2 ps at global route.,drc: detailed route not run in this record
ce_part,r17 routed,"detailed route, fill and GDS of run 17",droute,-50.6,-393.2,+3.9,3616.5,+6.7,,0,,,ce_part/run17.rst,64ae99d,Tree 269.1 ps; worst path filter engine 0 queue_read to lane 0's operand; no ECO yet.,overflow: detailed route
ce_top,f15,"f14 with the whole input skid buffer in a region at the spine's west end, run 17's views after the tree",groute,0.0,,+9.3,,,26068,,,,ce_top/floorplan_f13.rst,ad1bdd9,Placement -57.1 ps; global-route timing -248.2 ps at SS; the region packed the west end.,
ce_top,f16,"f14 with only the skid buffer's pointers, full flag and output valid in a region at the spine's west end, run 17's views",groute,0.0,,+9.5,,,4925,,,,ce_top/floorplan_f13.rst,ddce36b,Placement -82.96 ps; spine cut fails at column 0 (482 nets); global-route timing -166.0 ps at SS.,
ce_top,f17,f14's floorplan on run 17's views,groute,0.0,,+10.6,,,1735,,,,ce_top/floorplan_f13.rst,699aed2,"Placement -49.26 ps; global-route timing -180.6 ps at SS, hold -61.8 ps at FF; insertion 734.1 ps, skew 198.9 ps.",
ce_top,f18,f17 with an 18.36 um spine channel taken from the south strip,groute,-193.3,-2113.1,-45.7,,,35,,,,ce_top/floorplan_f18.rst,3d3bc7a,"Global-route parasitics without repair; worst paths from the column ports into the register file; insertion 761.2 ps, skew 195.0 ps.",
ce_top,f19,f18 with the TAKE handshakes and done flags registered at the register file and the column reset copies at their ports,groute,-137.9,-271.4,-6.6,,,52,,,,ce_top/floorplan_f18.rst,3d3bc7a,"Worst path from column 2's reset copy into its spine stage; insertion 757.4 ps, skew 209.6 ps.",
ce_top,f20,f19 with each column's reset copy in a region between its port and the spine,groute,-81.0,-206.4,-6.7,,,192,,,,ce_top/floorplan_f18.rst,3d3bc7a,"Overflow on three scan-enable nets and one fabric_clk net; insertion 749.7 ps, skew 205.6 ps.",
ce_top,f21,f20 with the scan-enable buffers kept in the spine or the south strip and leaf runs within 40 um,groute,,,,,,24,,,,ce_top/floorplan_f18.rst,3d3bc7a,The 24 units are one fabric_clk clock net; make rebuilt the top on new views as f22.,setup and hold: clock report not run
ce_top,f22,f21 on the views of run 17 after its ECOs,groute,-135.0,-171.8,-18.8,,,48,,,,ce_top/floorplan_f18.rst,3d3bc7a,Placement -2.36 ps; the three setup misses are on the core reset's copies; partition pins 409.9 to 417.7 ps.,
ce_part,r17 eco,"ECO on routed run 17: scan-in hold, slew sizing and splits, setup by sizing and Vt swaps, every signal net routed again, slew pass",eco,-6.3,-8.0,+4.0,3618.4,+6.8,,0,,,ce_part/run17_eco.rst,4326d40,"Setup +6.8 ps before the full re-route; 98.2 min, 40.0 GB.",overflow: detailed route
ce_part,r17 final,"late ECO: two Vt swaps on the ECO's extracted route, then views and a full sign-off run",signoff,+3.1,,+4.0,3627.3,,,0,,107124,ce_part/run17_eco.rst,4326d40,"25 groups pass; routing and electrical failed only on their pending rows (removed), record on older figures; rtl open ('tool:').",overflow: detailed route
ce_top,f23,"f22 with the core reset through relays and local copies, and setup and hold repair at global route",groute,0.0,0.0,-6.9,,,0,,,,ce_top/floorplan_f23.rst,0f43ff6,"Placement +11.11 ps; setup -71.7 ps before the repair; insertion 747.9 ps, skew 201.0 ps, partition pins 411.1 to 421.4 ps.",
ce_part,r18,"run 17's flow on commit 0bce981's RTL (FACTOR_START refused with an SOS beat at the port), ECO hold margin 8 ps",groute,+7.6,,+7.9,,,0,,,107841,ce_part/run18.rst,cdb7d6c,Placement +17.9 ps; tree 286.2 ps at global route.,
ce_part,r18 routed,"detailed route, fill and GDS of run 18",droute,-36.8,-340.3,+3.0,3616.5,+6.7,,0,,,ce_part/run18.rst,cdb7d6c,Tree 269.1 ps; worst path filter engine 0 queue_read to lane 0 operand; the ECO did not finish in the session.,overflow: detailed route
ce_part,r18 rebuild,run 18 rebuilt from commit e4bc8cf on an empty build folder; stopped in its detailed route,droute,+7.6,,+7.9,,,0,15371,,107841,ce_part/run18.rst,0f3d455,"Figures equal to the first build at every stage up to the route's first pass (44,052); stopped at 90% of the first optimization round, which could not end within the session.","tns, shift: the rebuild's record gives setup and hold alone"
ce_part,r18 rebuild 2,"run 18 rebuilt again from commit a288f19 on an empty build folder; routed, ECO stopped in its re-route",droute,-36.8,-340.3,+3.0,+3628.4,+6.6,0,0,,107841,ce_part/run18.rst,0ec1b35,"Figures equal to the first build through global route; detailed route 2 h 34 min at 38.5 GB, latest flop 272.3 ps; ECO stopped in its full re-route at the session's end.",
ce_top,f23 r18,f23's flow on partition run 18's routed views,groute,0.0,0.0,-12.0,,,0,,,,ce_top/floorplan_f23.rst,c2dab9c,"Insertion at most 740.7 ps, skew 205.9 ps, partition pins 393.9 to 406.2 ps; not detail-routed.",
ce_part,r19,"run 18's RTL on commit 95d7603's flow: repair margins at global route (40 ps setup, 15 ps hold, 15% slew)",groute,+45.0,,+13.2,3651.8,+8.0,0,,,112464,ce_part/run19.rst,7bbb97c,"Placement +17.9 ps; tree 286.2 ps at global route; 4,997 hold buffers at global route.",
ce_part,r19 routed,"detailed route, fill and GDS of run 19, twelve threads",droute,-38.0,-141.5,+6.7,3664.4,+7.2,,0,,112464,ce_part/run19.rst,7bbb97c,"Detailed route 53 min 47 s at 40.4 GB; tree 270.9 ps; worst path filter engine 0 queue_read to lane 0 operand.",overflow: detailed route
ce_part,r19 final,"late ECO on the routed database (8 Vt swaps), views, release and a full sign-off run",signoff,+3.1,,+6.7,3664.4,+7.2,,0,,112464,ce_part/run19.rst,7bbb97c,"27 groups pass; record failed on two figures recorded from run 17; rtl open ('tool:').",overflow: detailed route
ce_top,f23 r19,"f23's flow on partition run 19's final views, the top RTL with its three mends; detailed route twelve threads, five rounds",droute,-7.6,-8.1,-40.5,,,0,124,,,ce_top/route_r19.rst,73082d2,"Placement +2.97 ps; global route setup -48.5 ps before repair, 0.0 ps after, hold +10.5 ps; detailed route 1 h 28 min, 104 of 124 violations shorts at partition pins; func only; released; no ECO, GDS or sign-off yet.",
ce_top,f23 r19 eco,"make top-eco on the routed top of run 19's views; stopped before its route",eco,0.0,,-28.6,,,,,,,ce_top/route_r19.rst,d2a46fe,"Figures are the ECO's estimates after its edits (815 cells added, 396 resized); unrouting found 0 nets; incremental global route stopped with GRT-0116; no database.","drc: the ECO stopped before its route"
